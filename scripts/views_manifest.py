#!/usr/bin/env python3
"""Manifest and README of one revision's hand-off views."""

import argparse
import fnmatch
import hashlib
import sys
from pathlib import Path

REVISIONS = {"reva": "Rev A", "revb": "Rev B", "g1125": "1.125 GHz grade"}
OWN = ("README.txt", "MANIFEST.txt")

# What each file is, by name
KINDS = [
    ("asb_top.gds", "layout of the top, with the four slices merged in"),
    ("asb_slice.gds", "layout of the slice alone, the same in Rev A and Rev B; the grade has its own"),
    ("asb_top.lef", "abstract of the top, with every signal pin on its layer at the die's edge"),
    ("asb_top_*.lib", "timing model of the top at the {corner} corner, in mode func"),
    ("asb_top.v", "final netlist of the top, with the slices as instances of asb_slice"),
    ("asb_slice.v", "final netlist of the slice"),
    ("asb_top_*.spef", "parasitics of the top's own nets at {rc}"),
    ("asb_slice_*.spef", "parasitics of the slice at {rc}, for each of its four instances"),
    ("asb_top_func.sdc", "constraints of the functional mode, written flat"),
    ("asb_top_shift.sdc", "constraints of scan shift, written flat"),
    ("pins.tsv", "pin order: edge, layer, place along the edge and port of every signal pin"),
    ("asb_top_eco.tcl", "the ECO script that makes Rev B from Rev A's routed top"),
]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def describe(name, sources):
    for pattern, text in KINDS:
        if fnmatch.fnmatchcase(name, pattern):
            stem = name.rsplit(".", 1)[0].rsplit("_", 1)[-1]
            text = text.format(corner=stem, rc=stem)
            if name.endswith(".lib"):
                text += f", from the final database with the {CORNERS[stem]} parasitics"
            if name.endswith(".spef"):
                if any("/parasitics/" in source for source in sources):
                    text += ", from sign-off's extraction of the final layout"
                else:
                    text += (", from the layout flow's own extraction, which stands in for the slow corner "
                             "where the level has no sign-off run")
            return text
    raise ValueError(f"{name}: no description for this kind of file")


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the revision's views")
    parser.add_argument("--revision", required=True, choices=sorted(REVISIONS))
    parser.add_argument("entries", nargs="+",
                        help="FILE=SOURCE for a copy, or FILE@SOURCE for a file made from sources joined by +")
    args = parser.parse_args()

    folder = Path(args.folder)
    try:
        entries = {}
        for entry in args.entries:
            copy = "=" in entry
            name, _, sources = entry.partition("=" if copy else "@")
            if not sources:
                raise ValueError(f"{entry}: no source given")
            sources = [sources] if copy else sources.split("+")
            for source in sources:
                if not Path(source).is_file():
                    raise ValueError(f"{name}: source {source} is missing")
            path = folder / name
            if not path.is_file() or path.stat().st_size == 0:
                raise ValueError(f"{path} is missing or empty")
            sha = digest(path)
            if copy and digest(sources[0]) != sha:
                raise ValueError(f"{path} is not a copy of {sources[0]}")
            entries[name] = (sources, describe(name, sources), path.stat().st_size, sha)
        strays = sorted(path.name for path in folder.iterdir() if path.name not in entries and path.name not in OWN)
        if strays:
            raise ValueError(f"files that the manifest does not list: {', '.join(strays)}")
    except (OSError, ValueError) as error:
        print(f"VIEWS MANIFEST FAIL: {error}")
        (folder / "MANIFEST.txt").unlink(missing_ok=True)
        return 1

    revision = REVISIONS[args.revision]
    width = max(len(name) for name in entries)
    manifest = [f"# asb_top {revision} hand-off views: file, bytes, sha256, source"]
    manifest += [f"{name:{width}}  {size:>11}  {sha}  {' + '.join(sources)}"
                 for name, (sources, _, size, sha) in sorted(entries.items())]

    readme = [f"asb_top {revision}, hand-off views", "",
              "The block's ports, budgets and pin order are described in the ASB integration notes,",
              "section Hand-off views. MANIFEST.txt gives each file's source and sha256.", ""]
    readme += [f"{name:{width}}  {text}" for name, (_, text, _, _) in sorted(entries.items())]
    same = [level for level in ("asb_top", "asb_slice")
            if len({entries[name][3] for name in entries if fnmatch.fnmatchcase(name, f"{level}_??.spef")}) == 1]
    if same:
        readme += ["", f"The SS, TT and FF files of {' and of '.join(same)} hold the same extraction, since the kit",
                   "has one set of extraction rules for every corner."]
    (folder / "MANIFEST.txt").write_text("\n".join(manifest) + "\n")
    (folder / "README.txt").write_text("\n".join(readme) + "\n")
    print(f"VIEWS MANIFEST: {len(entries)} files of {revision} in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
