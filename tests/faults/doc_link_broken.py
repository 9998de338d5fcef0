#!/usr/bin/env python3
"""deliberate test bug: a broken link, a broken file reference, a broken section
reference and a short heading underline, each in its own copy of the checkout, must each
fail scripts/check_docs.py, which must pass on the unchanged copy."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import check_docs

UNDERLINE = re.compile(r"^(\S[^\n]{4,})\n([=\-~^\"'`#*+])\2*$", re.M)


def project_files():
    # untracked files are taken too, since new documents and this check may not be committed yet
    listing = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-z", "--cached", "--others",
                              "--exclude-standard"], capture_output=True, text=True, check=True).stdout
    names = sorted(set(filter(None, listing.split("\0"))))
    return [name for name in names
            if name != "build" and not name.startswith("build/") and (ROOT / name).is_file()]


def copy_files(names, target):
    for name in names:
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, destination, follow_symlinks=False)


def run_check(folder):
    # the copy has no repository; paths cited at an older commit are looked up in the checkout's
    git_dir = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--absolute-git-dir"],
                             capture_output=True, text=True, check=True).stdout.strip()
    result = subprocess.run([sys.executable, "scripts/check_docs.py"], cwd=folder,
                            env=dict(os.environ, GIT_DIR=git_dir), capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def replace(path, start, end, new):
    text = path.read_text()
    path.write_text(text[:start] + new + text[end:])


def broken_file_reference(folder):
    path = folder / "README.rst"
    text = path.read_text() if path.exists() else ""
    found = re.search(r"runs/route_\d+\.rst", text)
    if not found:
        return None
    number = 99
    while (folder / "runs" / f"route_{number}.rst").exists():
        number += 1
    wrong = f"runs/route_{number}.rst"
    replace(path, found.start(), found.end(), wrong)
    line = check_docs.line_of(text, found.start())
    return f"README.rst:{line} {found[0]} made {wrong}", [f"README.rst:{line}:", wrong]


def broken_link(folder):
    path = folder / "runs" / "README.rst"
    text = path.read_text() if path.exists() else ""
    found = re.search(r"<(\w+)\.rst>`_", text)
    if not found:
        return None
    wrong = f"{found[1]}_missing.rst"
    replace(path, found.start(1), found.end(1) + len(".rst"), wrong)
    line = check_docs.line_of(text, found.start())
    return f"runs/README.rst:{line} link to {found[1]}.rst made {wrong}", [f"runs/README.rst:{line}:", wrong]


def broken_section_reference(folder):
    _, names = check_docs.catalogue(folder)
    for path in [folder / "README.rst"] + sorted((folder / "doc").glob("*.rst")):
        if not path.exists():
            continue
        text = path.read_text()
        cited = [citation for citation in check_docs.citations(text, names) if citation[3] == "path"]
        if not cited:
            continue
        start, end, title, _, document = cited[0]
        replace(path, end - 2, end - 1, "")
        name = path.relative_to(folder).as_posix()
        line = check_docs.line_of(text, start)
        return (f"{name}:{line} {document}, \"{title}\" made \"{title[:-1]}\"",
                [f"{name}:{line}:", f"\"{title[:-1]}\""])
    return None


def short_underline(folder):
    path = folder / "README.rst"
    text = path.read_text() if path.exists() else ""
    for found in UNDERLINE.finditer(text):
        title = found[1].rstrip()
        start = found.start(2)
        if found.end() - start >= len(title):
            replace(path, start, found.end(), found[2] * (len(title) - 1))
            line = check_docs.line_of(text, start)
            return f"README.rst:{line} underline of \"{title}\" one short", ["README.rst:", "underline too short"]
    return None


CASES = [
    ("link", broken_link),
    ("file reference", broken_file_reference),
    ("section reference", broken_section_reference),
    ("heading underline", short_underline),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        base = Path(scratch) / "base"
        copy_files(project_files(), base)

        status, output = run_check(base)
        if status == 0:
            print(f"pass  unchanged copy: exit 0, {output[-1]}")
        else:
            failed += 1
            print(f"FAIL  unchanged copy: exit {status}, expected 0")
            for line in output:
                print(f"      {line}")

        for name, plant in CASES:
            folder = Path(scratch) / name.replace(" ", "_")
            shutil.copytree(base, folder, symlinks=True)
            planted = plant(folder)
            if not planted:
                failed += 1
                print(f"FAIL  {name}: no place found to plant the fault")
                continue
            description, expected = planted
            status, output = run_check(folder)
            named = [line for line in output if all(part in line for part in expected)]
            if status == 1 and named:
                print(f"pass  {name}: {description}; exit 1, {named[0]}")
            else:
                failed += 1
                print(f"FAIL  {name}: {description}; exit {status}, no fault line names the change")

    if failed:
        print(f"DOC FAULT FAIL: {failed} of {len(CASES) + 1} runs did not end as expected")
        return 1
    print("DOC FAULT PASS: the check failed on each planted fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
