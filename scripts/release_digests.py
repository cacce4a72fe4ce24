#!/usr/bin/env python3
# ============================================================================
# release_digests.py
# Content digests of a hand-off set, and their comparison with a release's
# ============================================================================

"""Write or compare the content digests of the files of a hand-off set.

--write FILE lists each file that the set's MANIFEST.tsv names with its
digest: SHA-256 of the file, and for GDS the digest of gds_digest.py, which
leaves out the dates that a GDS writer stamps. --compare FILE reads such a
list and fails unless the set holds the same files with the same digests,
printing each difference."""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_digest import digest as gds_digest  # noqa: E402


def listed_files(folder):
    manifest = os.path.join(folder, "MANIFEST.tsv")
    names = []
    with open(manifest) as source:
        header = None
        for line in source:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            names.append(fields[header.index("file")])
    if not names:
        raise ValueError(f"{manifest} lists no file")
    return names


def content_digest(path):
    if path.endswith(".gds"):
        return "gds:" + gds_digest(path)[0]
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return "sha256:" + sha.hexdigest()


def digests(folder):
    return {name: content_digest(os.path.join(folder, name)) for name in listed_files(folder)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder with its MANIFEST.tsv")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", metavar="FILE")
    group.add_argument("--compare", metavar="FILE")
    parser.add_argument("--release", default="", help="release named in a written list")
    options = parser.parse_args()

    try:
        found = digests(options.folder)
    except (OSError, ValueError) as error:
        sys.exit(f"release_digests: {error}")

    if options.write:
        with open(options.write, "w") as out:
            out.write(f"# Content digests of the hand-off set of release {options.release}, written by\n")
            out.write("# scripts/release_digests.py --write; GDS digests leave out the writer's dates\n")
            for name in sorted(found):
                out.write(f"{name}\t{found[name]}\n")
        print(f"release_digests: {len(found)} files written to {options.write}")
        return

    expected = {}
    with open(options.compare) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            name, value = line.rstrip("\n").split("\t")
            expected[name] = value
    faults = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            faults.append(f"{name}: missing from {options.folder}")
        elif name not in expected:
            faults.append(f"{name}: not in {options.compare}")
        elif found[name] != expected[name]:
            faults.append(f"{name}: {found[name]} differs from {expected[name]}")
    for fault in faults:
        print(f"release_digests: {fault}")
    if faults:
        sys.exit(f"release_digests: {len(faults)} of {len(expected)} files differ from {options.compare}")
    print(f"release_digests: all {len(found)} files of {options.folder} equal those of {options.compare}")


if __name__ == "__main__":
    main()
