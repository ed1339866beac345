#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow corner (1.08 V, 125 C)",
    "typ": "typical corner (1.20 V, 25 C)",
    "fast": "fast corner (1.32 V, -40 C, SRAMs at -55 C)",
}
SCALES = {"slow": "1.12", "typ": "1.0", "fast": "0.88"}

# how each kind of file was made, by its name within a level's folder
MADE = [
    (r"pbuf_slice\.gds", "routed layout with the cells' and SRAMs' layouts merged in, holding every "
                         "instance of the slice's DEF"),
    (r"pbuf\.gds", "routed layout with the cells', SRAMs' and slices' layouts merged in, holding every "
                   "instance of the top's and the slice's DEF"),
    (r"pbuf_slice\.lef", "abstract from the flow, Metal1 to Metal5 blocked whole, the TopMetal1 supply "
                         "stripes as pins"),
    (r"pbuf\.lef", "abstract of the routed top, every layer in use blocked whole, the supply taps as pins"),
    (r"(?P<level>\w+)_(?P<corner>slow|typ|fast)\.lib",
     "timing view at the {corner}, written alone in its session from the SPEF of that corner and the SDC "
     "as the flow reads it, without port drivers; delay arcs underated, setup and hold derated"),
    (r"(?P<level>\w+)\.v", "netlist without supply pins and without fill cells"),
    (r"(?P<level>\w+)\.pg\.v", "netlist with supply pins and every instance"),
    (r"(?P<level>\w+)_(?P<corner>slow|typ|fast)\.spef",
     "parasitics for the {corner}, extracted from the routed database with the kit's RCX rules, "
     "capacitance unit scaled by {scale}"),
    (r"(?P<level>\w+)_(?P<mode>func|shift)\.sdc",
     "constraints of mode {mode} as sign-off reads them, written plain, port delays against the "
     "register clock pin nearest the mean arrival at all three corners"),
    (r"liberty_check\.tsv", "timing views against routed timing at each corner, port by port"),
]


def stop(text):
    sys.exit(f"views_manifest: FAIL {text}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], check=True,
                                 capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        stop(f"no commit for {root}: {error}")
    return head + ("-dirty" if changes else "")


def made(name):
    for pattern, text in MADE:
        match = re.fullmatch(pattern, name)
        if match:
            fields = match.groupdict()
            corner = fields.get("corner")
            return text.format(corner=CORNERS.get(corner, ""), scale=SCALES.get(corner, ""),
                               mode=fields.get("mode", ""))
    stop(f"no description for {name}")


def main():
    parser = argparse.ArgumentParser(description="manifest.tsv of a views folder")
    parser.add_argument("views")
    parser.add_argument("--run", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="views that must be there")
    parser.add_argument("--source", nargs="+", default=[], help="files the views were made from")
    options = parser.parse_args()

    views = Path(options.views)
    root = Path(options.root).absolute()
    missing = [name for name in options.expect if not (views / name).is_file()]
    if missing:
        stop(f"missing views {', '.join(missing)}")
    if not options.run or re.search(r"\s", options.run):
        stop(f"run name '{options.run}' is empty or has spaces")
    made_by = commit(root)

    rows = []
    for path in sorted(views.rglob("*")):
        relative = path.relative_to(views)
        if not path.is_file() or relative.parts[0] == "work" or relative.name == "manifest.tsv":
            continue
        if path.stat().st_size == 0:
            stop(f"{relative} is empty")
        kind = "view" if len(relative.parts) > 1 else "check"
        rows.append((str(relative), kind, options.run, made_by, digest(path), made(relative.name)))
    unexpected = {row[0] for row in rows} - set(options.expect)
    if unexpected:
        stop(f"files that no step makes: {', '.join(sorted(unexpected))}")
    for name in options.source:
        path = Path(name).absolute()
        if not path.is_file():
            stop(f"missing source {name}")
        shown = path.relative_to(root) if path.is_relative_to(root) else path
        rows.append((str(shown), "source", "-", "-", digest(path), "routed database"))

    with open(views / "manifest.tsv", "w") as manifest:
        manifest.write("file\tkind\trun\tcommit\tsha256\tmade\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"views_manifest: {len(options.expect)} views of run {options.run} at {made_by}, "
          f"{len(options.source)} sources, in {views / 'manifest.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
