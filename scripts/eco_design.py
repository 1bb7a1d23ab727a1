import argparse
import json
import os
import sys

# The folders that an ECO copies and may patch; every other path stays with the project.
COPIED = ("rtl", "tb", "model", "expect")


def moved(value, copy):
    if isinstance(value, str):
        head = value.split("/", 1)[0]
        if head in COPIED:
            path = os.path.join(copy, value)
            if not os.path.exists(path):
                sys.exit(f"FAILED: {value} is not in the patched copy {copy}")
            return path
        return value
    if isinstance(value, list):
        return [moved(item, copy) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, copy) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="Points the design description of a patched copy at the copy.")
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    options = parser.parse_args()

    path = os.path.join(options.copy, "design.json")
    with open(path, encoding="utf-8") as handle:
        design = json.load(handle)
    design = moved(design, os.path.normpath(options.copy))
    with open(path + ".new", "w", encoding="utf-8") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(path + ".new", path)
    count = sum(1 for name in design.get("files", []) if name.startswith(os.path.normpath(options.copy)))
    print(f"ECO design {path}: {count} RTL files in the copy")


if __name__ == "__main__":
    main()
