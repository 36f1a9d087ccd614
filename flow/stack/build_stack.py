#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import sys
from pathlib import Path

# V9 and Pad sit above M9. Left in, they would land directly on M7, so they go too.
REMOVED_LAYERS = ("M8", "M9", "V7", "V8", "V9", "Pad")
REMOVED_VIAS = ("VIA78", "VIA89", "VIA9Pad")
REMOVED_VIARULES = ("M8_M7", "M9_M8", "Pad_M9")
STAMP = ".stack_hash"
RECORD = "removed.txt"


def names_removed_layer(text):
    return any(re.search(rf"(?<![\w.]){re.escape(name)}(?![\w])", text) for name in REMOVED_LAYERS)


# TECHNOLOGY LEF

def strip_lef(text, record):
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", lines[index])
        if match:
            kind, name = match.groups()
            drop = (
                (kind == "LAYER" and name in REMOVED_LAYERS)
                or (kind == "VIA" and name in REMOVED_VIAS)
                or (kind == "VIARULE" and name in REMOVED_VIARULES)
            )
            if drop:
                end = index
                while not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
                    end += 1
                record.append(f"  {kind} {name} (lines {index + 1}-{end + 1})")
                index = end + 1
                continue
        kept.append(lines[index])
        index += 1
    result = "".join(kept)
    leftover = [line for line in result.splitlines()
                if re.search(r"\bLAYER\s+(M8|M9|V7|V8|V9|Pad)\b", line)]
    if leftover:
        sys.exit(f"stack: technology LEF still names a removed layer: {leftover[0].strip()}")
    return result


# LINE-ORIENTED TCL FILES

def strip_lines(text, pattern, record):
    kept = []
    for number, line in enumerate(text.splitlines(keepends=True), start=1):
        if re.search(pattern, line):
            record.append(f"  line {number}: {line.strip()}")
        else:
            kept.append(line)
    return "".join(kept)


# KLAYOUT TECHNOLOGY AND LAYER PROPERTIES

def strip_lyt(text, record):
    def drop_map_entry(match):
        entries = match.group(1).split(";")
        kept = []
        for entry in entries:
            name = entry.strip().strip("'").split(":")[0].strip().split(".")[0]
            if name in REMOVED_LAYERS:
                record.append(f"  layer map entry {entry.strip()}")
            else:
                kept.append(entry)
        return "layer_map(" + ";".join(kept) + ")"

    text = re.sub(r"layer_map\(([^)]*)\)", drop_map_entry, text)
    kept = []
    for line in text.splitlines(keepends=True):
        tag = re.match(r"\s*<(connection|symbols)>([^<]*)<", line)
        if tag and names_removed_layer(tag.group(2).replace("='", " ")):
            record.append(f"  {tag.group(1)} {tag.group(2)}")
        else:
            kept.append(line)
    return "".join(kept)


def strip_lyp(text, record):
    def drop_block(match):
        block = match.group(0)
        name = re.search(r"<name>[\d\s/]*(\w+)", block)
        if name and name.group(1) in REMOVED_LAYERS:
            record.append(f"  properties {re.search(r'<name>([^<]*)<', block).group(1).strip()}")
            return ""
        return block

    return re.sub(r"[ \t]*<properties>.*?</properties>\n", drop_block, text, flags=re.S)


# CONTENT HASH

def input_hash(source, script):
    digest = hashlib.sha256()
    digest.update(script.read_bytes())
    for path in sorted(source.rglob("*")):
        if path.is_file():
            digest.update(str(path.relative_to(source)).encode())
            with path.open("rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    source = Path(arguments.source).resolve()
    output = Path(arguments.output)
    stamp = output / STAMP
    wanted = input_hash(source, Path(__file__).resolve())
    if stamp.exists() and stamp.read_text().strip() == wanted:
        print(f"stack: {output} is up to date ({wanted[:12]})")
        return

    staging = output.with_name(output.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(source, staging, symlinks=False)

    record = [f"Seven-metal stack derived from {source}", f"input hash {wanted}", ""]

    # Technology LEF
    tech_lef = staging / "lef" / "asap7_tech_1x_201209.lef"
    record.append(f"{tech_lef.relative_to(staging)}:")
    tech_lef.write_text(strip_lef(tech_lef.read_text(), record))

    # Parasitics of vias above M7
    rc_file = staging / "setRC.tcl"
    record.append(f"{rc_file.relative_to(staging)}:")
    rc_file.write_text(strip_lines(rc_file.read_text(), r"-(layer|via)\s+(M8|M9|V7|V8|V9)\b", record))

    # Routing tracks
    tracks = staging / "openRoad" / "make_tracks.tcl"
    record.append(f"{tracks.relative_to(staging)}:")
    tracks.write_text(strip_lines(tracks.read_text(), r"^\s*make_tracks\s+(M8|M9|Pad)\b", record))

    # KLayout technology and layer properties
    lyt = staging / "KLayout" / "asap7.lyt"
    record.append(f"{lyt.relative_to(staging)}:")
    lyt.write_text(strip_lyt(lyt.read_text(), record))
    lyp = staging / "KLayout" / "asap7.lyp"
    record.append(f"{lyp.relative_to(staging)}:")
    lyp.write_text(strip_lyp(lyp.read_text(), record))

    # The LibreLane set-up is unused by this flow and lists RC values for M8 and M9.
    openlane = staging / "openlane"
    if openlane.exists():
        shutil.rmtree(openlane)
        record.append("openlane/: folder removed")

    # The platform config already stops routing at M7; fail if that ever changes.
    config = (staging / "config.mk").read_text()
    if not re.search(r"MAX_ROUTING_LAYER\s*\?=\s*M7\b", config) or names_removed_layer(
            "\n".join(line for line in config.splitlines() if "LAYER" in line)):
        sys.exit("stack: config.mk routing layers are not M2 to M7 as expected")
    record.append("config.mk: no change (routing already ends at M7)")
    record.append("drc/asap7.lydrc: no change (the stock deck still applies)")

    # Anything else that still names the removed layers is reported, never edited silently.
    leftovers = []
    for path in sorted(staging.rglob("*")):
        if path.suffix in (".lef", ".tcl", ".mk", ".cfg", ".lyt") and path.is_file():
            for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
                if re.search(r"\b(LAYER|layer|-layer|make_tracks)\s+(M8|M9|V7|V8|V9)\b", line):
                    leftovers.append(f"{path.relative_to(staging)}:{number}: {line.strip()}")
    if leftovers:
        sys.exit("stack: removed layers still named:\n" + "\n".join(leftovers))

    (staging / RECORD).write_text("\n".join(record) + "\n")
    (staging / STAMP).write_text(wanted + "\n")
    shutil.rmtree(output, ignore_errors=True)
    staging.rename(output)
    print(f"stack: wrote {output} ({wanted[:12]}), record in {output / RECORD}")


if __name__ == "__main__":
    main()
