#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED = ("V7", "M8", "V8", "M9")
REMOVED_LEVELS = (8, 9)  # routing levels of M8 and M9 in the extraction rules
PAD_LEVEL = 10
KIT_LAYERS = 10
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
TRACKS = "openRoad/make_tracks.tcl"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
SRAM_LIB = "lib/NLDM/fakeregfile_128x64.lib"
SEQ_LIBS = tuple(f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
                 for vt in ("LVT", "RVT", "SLVT") for corner in ("SS", "TT", "FF"))
ICG_CELLS = 10


def fail(message):
    sys.exit(f"setup_platform: {message}")


def expect(count, wanted, what):
    if count != wanted:
        fail(f"{what}: expected {wanted}, found {count}")
    return count


def blocks(text, keyword):
    """(name, span) of each LEF block that opens with KEYWORD NAME and closes with END NAME."""
    pattern = rf"^{keyword} (\w+)\b.*?^END \1[ \t]*\n(?:[ \t]*\n)?"
    return [(match[1], match.span()) for match in re.finditer(pattern, text, re.M | re.S)]


def cut(text, spans):
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    return text


def names_removed_layer(body):
    return re.search(rf"^\s*LAYER ({'|'.join(REMOVED)}) ;", body, re.M) is not None


# TECHNOLOGY LEF
def edit_tech_lef(text, counts):
    layers = [span for name, span in blocks(text, "LAYER") if name in REMOVED]
    counts["tech LEF layers"] = expect(len(layers), 4, "layers V7, M8, V8 and M9 in the technology LEF")
    text = cut(text, layers)

    for keyword, wanted in (("VIA", 3), ("VIARULE", 3)):
        found = [span for name, span in blocks(text, keyword) if names_removed_layer(text[span[0]:span[1]])]
        counts[f"tech LEF {keyword} blocks"] = expect(len(found), wanted, f"{keyword} blocks on a removed layer")
        text = cut(text, found)

    left = re.findall(rf"^[^#\n]*\b({'|'.join(REMOVED)})\b", text, re.M)
    expect(len(left), 0, "mentions of a removed layer left in the technology LEF")
    routing = re.findall(r"^LAYER (\w+)\s*\n\s*TYPE ROUTING", text, re.M)
    if routing != ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "Pad"]:
        fail(f"routing layers after the edit are {routing}")
    return text


# TRACKS AND RC
def drop_lines(text, pattern, wanted, what, counts):
    text, count = re.subn(pattern, "", text, flags=re.M)
    counts[what] = expect(count, wanted, what)
    return text


# EXTRACTION RULES
def rule_headers(paragraphs):
    found = {}
    for paragraph in paragraphs:
        match = re.match(r"Metal (\d+) (\w+)(.*)", paragraph.lstrip("\n"))
        if match:
            found.setdefault((int(match[1]), match[2]), []).append(match[3].strip())
    return found


def expected_headers(layers):
    """The OpenRCX rule layout for a stack of LAYERS routing levels, as the kit's file has it for ten."""
    found = {}
    for metal in range(1, layers + 1):
        below, above = range(0, metal), range(metal + 1, layers + 1)
        found[(metal, "RESOVER")] = [""] + [str(level) for level in below]
        found[(metal, "OVER")] = [""] + [str(level) for level in below] + [
            f"{lower} UNDER {upper}" for lower in range(1, metal) for upper in above]
        found[(metal, "UNDER")] = [""] + [str(level) for level in above]
        found[(metal, "DIAGUNDER")] = [""] + [str(level) for level in above]
        if 1 < metal < layers:
            found[(metal, "OVERUNDER")] = [""]
    return found


def check_rule_layout(paragraphs, layers, what):
    if rule_headers(paragraphs) != expected_headers(layers):
        fail(f"{what} do not have the layout of {layers} routing levels")


def edit_rcx_rules(text, counts):
    paragraphs = text.split("\n\n")
    check_rule_layout(paragraphs, KIT_LAYERS, "the kit's extraction rules")

    # Pad moves down from level 10 to 8, since the LEF no longer has M8 and M9 below it.
    def renumber(match):
        level = int(match[0])
        return str(level - len(REMOVED_LEVELS)) if level == PAD_LEVEL else match[0]

    kept, dropped, renumbered = [], 0, 0
    for paragraph in paragraphs:
        header, newline, rest = paragraph.lstrip("\n").partition("\n")
        if not header.startswith("Metal "):
            kept.append(paragraph)
            continue
        levels = [int(number) for number in re.findall(r"\d+", header)]
        if set(levels) & set(REMOVED_LEVELS):
            dropped += 1
            continue
        if PAD_LEVEL in levels:
            renumbered += 1
        leading = paragraph[:len(paragraph) - len(paragraph.lstrip("\n"))]
        kept.append(leading + re.sub(r"\d+", renumber, header) + newline + rest)
    counts["extraction rule tables dropped"] = expect(dropped, 146, "rule tables on levels 8 and 9")
    counts["extraction rule tables renumbered"] = expect(renumbered, 55, "rule tables on level 10")

    text = "\n\n".join(kept)
    text, count = re.subn(r"^LayerCount 10$", "LayerCount 8", text, flags=re.M)
    counts["extraction rule layer count"] = expect(count, 1, "the LayerCount line")
    check_rule_layout(text.split("\n\n"), KIT_LAYERS - len(REMOVED_LEVELS), "the reduced extraction rules")
    return text


# SRAM LIBERTY
def edit_sram_lib(text, counts):
    timing = text.count("timing()")
    spans, start = [], 0
    while (start := text.find("internal_power(", start)) >= 0:
        line_start = text.rfind("\n", 0, start) + 1
        depth, end = 0, text.index("{", start)
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        spans.append((line_start, text.index("\n", end) + 1))
        start = end
    counts["SRAM internal_power groups"] = expect(len(spans), 9, "internal_power groups in the SRAM Liberty")
    text = cut(text, spans)

    # Leakage goes too, so that the SRAM's whole power is the figure signoff adds by macro_mw.
    text = drop_lines(text, r"^\s*cell_leakage_power\s*:.*\n", 1, "SRAM cell_leakage_power", counts)
    if "internal_power" in text or text.count("timing()") != timing:
        fail("the SRAM Liberty lost a timing group or kept a power table")
    return text


# CLOCK GATE LIBERTY
# The clock arc of each ICG cell holds only when ENA or SE is 1. OpenSTA then passes no clock
# through a gate whose SE is held at 1 by case analysis, and the registers below it go untimed in
# shift. The condition adds nothing when the gate is open, so it is removed.
def edit_seq_lib(text, counts):
    text, count = re.subn(r"(timing_type : combinational_fall;\n)\s*when : \"\(ENA\) \+ \(!ENA \* SE\)\";\n",
                          r"\1", text)
    counts["ICG clock arc conditions"] = counts.get("ICG clock arc conditions", 0) + expect(
        count, ICG_CELLS, "conditioned ICG clock arcs in a SEQ Liberty")
    return text


def build(kit, out, digest):
    edits = {
        TECH_LEF: edit_tech_lef,
        TRACKS: lambda text, counts: drop_lines(text, r"^make_tracks (M8|M9) .*\n", 2, "make_tracks lines", counts),
        SET_RC: lambda text, counts: drop_lines(text, r"^set_layer_rc -(via|layer) (V7|M8|V8|M9) .*\n", 2,
                                                "set_layer_rc lines", counts),
        RCX_RULES: edit_rcx_rules,
        SRAM_LIB: edit_sram_lib,
        **{name: edit_seq_lib for name in SEQ_LIBS},
    }
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    try:
        fill(kit, staging, out, edits, digest)
    except BaseException:
        shutil.rmtree(staging, ignore_errors=True)
        raise
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    sys.stdout.write((out / "edits.txt").read_text())


def fill(kit, staging, out, edits, digest):
    counts = {}
    for source in sorted(kit.rglob("*")):
        relative = source.relative_to(kit)
        target = staging / relative
        if source.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        if relative.as_posix() not in edits:
            target.symlink_to(source.resolve())
            continue
        target.write_text(edits[relative.as_posix()](source.read_text(), counts))

        # An unchanged result keeps its date, so that make redoes nothing downstream.
        earlier = out / relative
        if earlier.is_file() and not earlier.is_symlink() and earlier.read_bytes() == target.read_bytes():
            shutil.copystat(earlier, target)

    report = "".join(f"{what}: {count}\n" for what, count in counts.items())
    (staging / "edits.txt").write_text(report)
    (staging / "stamp").write_text(digest + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path(os.path.expandvars("$FLOW_HOME/platforms/asap7")))
    parser.add_argument("--out", type=Path, default=Path("build/platform/asap7"))
    args = parser.parse_args()
    kit, out = args.kit.resolve(), args.out.absolute()
    edited = (TECH_LEF, TRACKS, SET_RC, RCX_RULES, SRAM_LIB) + SEQ_LIBS
    missing = [name for name in edited if not (kit / name).is_file()]
    if missing:
        fail(f"{kit} lacks {', '.join(missing)}")

    # Rebuild when the script, an edited file or the kit's file list changes.
    hasher = hashlib.sha256(Path(__file__).read_bytes())
    for name in edited:
        hasher.update((kit / name).read_bytes())
    hasher.update("\n".join(sorted(str(path.relative_to(kit)) for path in kit.rglob("*"))).encode())
    digest = hasher.hexdigest()
    stamp = out / "stamp"
    if stamp.is_file() and stamp.read_text().strip() == digest:
        print(f"setup_platform: {out} is up to date")
        return
    build(kit, out, digest)
    print(f"setup_platform: built {out}")


if __name__ == "__main__":
    main()
