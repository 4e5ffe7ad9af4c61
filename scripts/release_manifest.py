#!/usr/bin/env python3
"""Release manifest against the release notes"""

import argparse
import re
import sys

LINE = re.compile(r"^\s+([0-9a-f]{64})\s+(\d+)\s+(\S+)\s*$")
HEADING = re.compile(r"^Release (\d+\.\d+)\s*$")


def fail(message):
    print(f"release_manifest: FAIL {message}")
    sys.exit(1)


def notes_manifests(path):
    """Map each release to the files that its section of the notes lists."""
    listed = {}
    release = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        heading = HEADING.match(line)
        underline = lines[number + 1] if number + 1 < len(lines) else ""
        if heading and underline.startswith("---"):
            release = heading.group(1)
            listed.setdefault(release, {})
            continue
        match = LINE.match(line)
        if match and release:
            listed[release][match.group(3)] = (match.group(1), int(match.group(2)))
    return listed


def version_key(version):
    return tuple(int(part) for part in version.split("."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--manifest", required=True)
    options = parser.parse_args()

    # Read the notes and the built manifest
    listed = notes_manifests(options.notes)
    if options.release not in listed:
        fail(f"the notes have no section for release {options.release}")
    try:
        with open(options.manifest) as handle:
            built_lines = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read the manifest: {error}")
    built = {}
    for line in built_lines:
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            fail(f"unparsed manifest line: {line}")
        built[fields[2]] = (fields[0], int(fields[1]))
    if not built:
        fail("the manifest lists no file")

    # Take each file from the newest release at or before this one that lists it
    earlier = sorted((version for version in listed if version_key(version) <= version_key(options.release)),
                     key=version_key, reverse=True)
    print(f"release_manifest: {len(built)} files of release {options.release} against "
          f"the notes of releases {', '.join(earlier)}")
    failures = 0
    for path, (digest, size) in sorted(built.items()):
        source = next((version for version in earlier if path in listed[version]), None)
        if source is None:
            print(f"  {path}: listed in no release section")
            failures += 1
            continue
        expected_digest, expected_size = listed[source][path]
        if (digest, size) != (expected_digest, expected_size):
            print(f"  {path}: {digest[:8]} {size} bytes, notes of {source} give {expected_digest[:8]} {expected_size}")
            failures += 1
        else:
            print(f"  {path}: equal to the notes of {source} ({digest[:8]})")
    missing = [path for version in earlier[:1] for path in listed[version] if path not in built]
    for path in missing:
        print(f"  {path}: listed in the notes of {earlier[0]} but not built")
        failures += 1
    if failures:
        fail(f"{failures} of {len(built)} files differ from the release notes")
    print(f"release_manifest: PASS, all {len(built)} files equal the release notes")


if __name__ == "__main__":
    main()
