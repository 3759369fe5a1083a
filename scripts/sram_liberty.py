#!/usr/bin/env python3
# SRAM Liberty without internal power

import os
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_64x21"]


def strip_groups(text, keyword):
    pattern = re.compile(r"\b" + keyword + r"\s*\(\s*\)\s*\{")
    kept = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        kept.append(text[position:line_start])
        position = text.find("\n", index) + 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    source_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    out_dir = sys.argv[1] if len(sys.argv) > 1 else "build/kit"
    os.makedirs(out_dir, exist_ok=True)

    for name in MACROS:
        with open(os.path.join(source_dir, name + ".lib")) as handle:
            text = handle.read()

        # Drop every internal_power group, so that an SRAM's power is only the
        # specification's estimate that sign-off adds for it.
        text, groups = strip_groups(text, "internal_power")

        # Zero the leakage for the same reason.
        text, leaks = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[-\d.eE+]+\s*;", r"\1cell_leakage_power : 0;", text, flags=re.M)

        if groups == 0 or leaks != 1 or "internal_power" in text:
            sys.exit(f"sram_liberty: {name}: unexpected Liberty layout ({groups} power groups, {leaks} leakage lines)")

        target = os.path.join(out_dir, name + ".lib")
        with open(target + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(target + ".tmp", target)
        print(f"sram_liberty: {target}: {groups} internal_power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
