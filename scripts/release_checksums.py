#!/usr/bin/env python3
"""Compare rebuilt files with the sha256 sums in the Checksums part of release records."""

import hashlib
import re
import sys

heading_pattern = re.compile(r"^Checksums\n-{9}\n", re.MULTILINE)
entry_pattern = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def record_entries(record_path):
    """The (sum, path) pairs of the record's literal block under its Checksums heading."""
    text = open(record_path).read()
    match = heading_pattern.search(text)
    if not match:
        raise ValueError("no Checksums part")
    part = re.split(r"\n\S[^\n]*\n[-=~]+\n", text[match.end():], maxsplit=1)[0]
    block = part.split("::\n", 1)
    if len(block) < 2:
        raise ValueError("no literal block under Checksums")
    entries = []
    for line in block[1].splitlines():
        if not line.strip():
            if entries:
                break
            continue
        if not line.startswith(" "):
            break
        entry = entry_pattern.match(line.strip())
        if not entry:
            raise ValueError(f"unparsed line: {line.strip()}")
        entries.append((entry.group(1), entry.group(2)))
    if not entries:
        raise ValueError("no sums under Checksums")
    return entries


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


failures = 0
for record_path in sys.argv[1:]:
    try:
        entries = record_entries(record_path)
    except (OSError, ValueError) as error:
        name = re.sub(r"\W+", "_", record_path.rsplit("/", 1)[-1].removesuffix(".rst"))
        print(f"CHECK checksums_{name} not_run - FAIL ({error})")
        failures += 1
        continue
    for expected, path in entries:
        name = "rebuilt_" + re.sub(r"[^A-Za-z0-9]+", "_", path.removeprefix("build/"))
        try:
            actual = file_sum(path)
        except OSError as error:
            print(f"CHECK {name} not_run {expected} FAIL ({error.strerror}: {path})")
            failures += 1
            continue
        verdict = "PASS" if actual == expected else "FAIL"
        failures += verdict == "FAIL"
        print(f"CHECK {name} {actual} {expected} {verdict}")

if not sys.argv[1:]:
    print("CHECK checksums not_run - FAIL (no release record given)")
    failures += 1
sys.exit(1 if failures else 0)
