#!/usr/bin/env python3
import json
import os
import sys

SOURCE_KEYS = ["files", "inc", "model"]
BENCH_KEYS = ["files", "inc", "data"]


def rebase(path, copy, folders):
    if path.split("/")[0] in folders:
        return os.path.relpath(os.path.join(copy, path))
    return path


def main():
    if len(sys.argv) < 3:
        print("rebase_design: usage: rebase_design.py COPY FOLDER...")
        sys.exit(1)
    copy = sys.argv[1]
    folders = set(sys.argv[2:])
    name = os.path.join(copy, "design.json")
    with open(name) as file:
        design = json.load(file)

    for table, keys in ((design, SOURCE_KEYS), (design.get("bench", {}), BENCH_KEYS)):
        for key in keys:
            if isinstance(table.get(key), str):
                table[key] = rebase(table[key], copy, folders)
            elif key in table:
                table[key] = [rebase(path, copy, folders) for path in table[key]]

    with open(name, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"rebase_design: {name} names the sources under {copy}")


if __name__ == "__main__":
    main()
