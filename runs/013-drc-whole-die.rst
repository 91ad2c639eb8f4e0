013 DRC over the whole die
==========================

signoff's drc check runs the kit's KLayout deck on 36 of the die's 143 windows, and ``--seed`` draws others. Run 013 ran ``signoff run signoff/erft_aut.toml --only drc --seed N --out DIR -j 4`` on the default draw and 23 seeds, two at a time, each with its own output folder, on run 008's final layout. Run 012's layout is the same: its final DEF has the same checksum, and strmcmp finds no difference between the two GDS files, which differ only in their time stamps. The draw follows the layout, so the windows below hold for this layout only.

How the windows are drawn
-------------------------

The die is cut into 11 by 13 tiles of 9.318 by 9.388 um, counted from its lower left corner. The report names no window, and each clip carries the die's boundary, so tools/drc_windows.py finds a clip's window as the tile that the most of its shapes touch. A first pass over 250 seeds, stopped once each run's clips were written, gave the draws from which the 23 seeds were chosen to cover as many windows as possible. The draw favours dense logic. Tiles that hold only fill or lie under the SRAMs came up about once in 100 to 250 seeds.

Results
-------

All 24 runs passed: 0 markers in the rules that signoff judges, and 26,010 to 28,062 markers per run in the 15 rules that stock blocks break too, which signoff does not judge. Each run took 262 to 346 s. The draws together covered 142 of the 143 windows. The list of each draw's windows is in excerpts/013_drc_windows.txt.

Window (7,11), at x 65.2 to 74.5 um and y 103.3 to 112.6 um in the north part of the core, was drawn by none of the 250 seeds and the default, so the deck has not run on it. It stays open. The deck was not run on it by other means.
