"""Rewrite of a built file in the fault's copy, through a spare file so that no link to the original is written through."""

import os

# the outline's final layout, build/5x1/final unless LAYOUT_DIR names another outline's folder
FINAL = os.path.join(os.environ.get("LAYOUT_DIR", "build/5x1"), "final")


def final(name):
    return os.path.join(FINAL, name)


def rewrite(path, change):
    text = open(path).read()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"{path}: nothing changed")
    spare = path + ".fault"
    with open(spare, "w") as handle:
        handle.write(changed)
    os.replace(spare, path)
