"""Rewrite of a built file in the fault's copy, through a spare file so that no link to the original is written through."""

import os


def rewrite(path, change):
    text = open(path).read()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"{path}: nothing changed")
    spare = path + ".fault"
    with open(spare, "w") as handle:
        handle.write(changed)
    os.replace(spare, path)
