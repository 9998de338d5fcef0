#!/usr/bin/env python3
"""Checks the project's documents: docutils messages, links, file references
and section references. Prints one line per fault and a summary line."""

import glob
import io
import os
import re
import subprocess
import sys
from pathlib import Path

import docutils.core
from docutils import nodes

ROOT = Path(__file__).resolve().parent.parent
TOP_FOLDERS = ("doc", "runs", "rtl", "tb", "tests", "scripts", "signoff", "flow",
               "constraints", "tools", "model", "formal", "eco")
TOP_FILES = ("README.rst", "Makefile", "design.json", "design_256x256.json", ".ci/run")
TOOLS_EXTENSIONS = (".mk", ".tcl", ".yaml", ".sh", ".py")
TITLE_FOLDERS = ("doc", "runs", "tools")

TOKEN = re.compile(r"(?<![\w./*$-])[\w.*-][\w./*-]*")
PLACEHOLDER = re.compile(r"(?<![A-Za-z0-9])(?!README(?![A-Za-z0-9]))[A-Z][A-Z0-9]+(?![A-Za-z0-9])")
AT_COMMIT = re.compile(r"`{0,2},?\s+at\s+commit\s+([0-9a-f]{7,40})\b")
ABSENT = re.compile(r"`{0,2}\s+does\s+not\s+exist\b")
INLINE_LITERAL = re.compile(r"``.+?``", re.S)
EMBEDDED_LINK = re.compile(r"`[^`]*<([^<>`]+)>`__?", re.S)
NAMED_TARGET = re.compile(r"^[ \t]*\.\. _[^:\n]+:[ \t]+(\S+)", re.M)
DIRECTIVE = re.compile(r"^[ \t]*\.\. (?:image|figure|include)::[ \t]+(\S+)", re.M)
URL = re.compile(r"^[a-z][a-z0-9+.-]*:", re.I)
QUOTE = re.compile(r'"([^"\n]+(?:\n[^"\n]+)?)"')
MESSAGE = re.compile(r"^(?P<source>[^\s:][^:]*):(?P<line>\d*):? \((?P<level>[A-Z]+)/(?P<number>\d)\) (?P<text>.*)$")
LIST_SEPARATORS = (", ", " and ", ", and ", " or ")


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def collapse(text):
    return " ".join(text.split())


def blank_literals(text):
    return INLINE_LITERAL.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), text)


def relative(path):
    return Path(os.path.relpath(path, ROOT)).as_posix()


def documents():
    faults = []
    paths = [ROOT / "README.rst"]
    doc_paths = sorted((ROOT / "doc").glob("*.rst"))
    if not doc_paths:
        faults.append("doc: no document in doc/")
    paths += doc_paths + [ROOT / "runs" / "README.rst", ROOT / "tools" / "README.rst"]
    present = []
    for path in paths:
        if path.exists():
            present.append(path)
        else:
            faults.append(f"{relative(path)}: missing document")
    return present, faults


def parse(path, report_level=2):
    stream = io.StringIO()
    settings = {"report_level": report_level, "halt_level": 5, "warning_stream": stream}
    tree = docutils.core.publish_doctree(path.read_text(), source_path=relative(path),
                                         settings_overrides=settings)
    return tree, stream.getvalue()


def docutils_faults(path, messages):
    faults = []
    for line in messages.splitlines():
        match = MESSAGE.match(line)
        if match and int(match["number"]) >= 2:
            faults.append(f"{match['source']}:{match['line'] or '?'}: docutils {match['level']}: {match['text']}")
    if messages.strip() and not faults:
        faults.append(f"{relative(path)}: unparsed docutils output: {messages.strip().splitlines()[0]}")
    return faults


def section_titles(tree):
    titles = set()
    for node in tree.findall(nodes.title):
        if isinstance(node.parent, (nodes.section, nodes.document)):
            titles.add(collapse(node.astext()))
    for node in tree.findall(nodes.subtitle):
        titles.add(collapse(node.astext()))
    return titles


def catalogue(root):
    """Document titles of doc/, runs/ and tools/ and the short names of doc/."""
    titles = {}
    names = {}
    for folder in TITLE_FOLDERS:
        for path in sorted((root / folder).glob("*.rst")):
            tree, _ = parse(path, report_level=5)
            title = tree.get("title")
            if not title:
                continue
            title = collapse(title)
            titles.setdefault(title, []).append(path)
            if folder == "doc":
                names.setdefault(re.sub(r"^bipred_eval ", "", title).lower(), []).append(path)
    return titles, names


def citations(text, names):
    """Quoted section titles as (offset, end, title, kind, value), kind being
    path, title (italic), name (such as specification) or current."""
    text = blank_literals(text)
    name_pattern = "|".join(re.escape(name) for name in sorted(names, key=len, reverse=True)) or "(?!)"
    document = (rf"(?:(?P<path>[\w./-]+\.rst)|\*(?P<title>[^*]+)\*|\b(?:the )?(?P<name>{name_pattern}))")
    attached = re.compile(rf"{document}(?:,| \() ?(?:sections? )?$", re.I)
    alone = re.compile(r"\b(?:sections?|see) $", re.I)
    after = re.compile(rf"^ of {document}", re.I)
    found = []
    previous = None
    for match in QUOTE.finditer(text):
        before = collapse(text[max(0, match.start() - 300):match.start()] + "x")[:-1]
        title = collapse(match[1])
        target = None
        anchor = attached.search(before)
        if anchor:
            target = kind_of(anchor)
        elif alone.search(before):
            follow = after.match(" " + collapse(text[match.end():match.end() + 300]))
            target = kind_of(follow) if follow else ("current", None)
        elif previous and text[previous[1]:match.start()].replace("\n", " ") in LIST_SEPARATORS:
            target = previous[3:]
        if target:
            previous = (match.start(), match.end(), title) + target
            found.append(previous)
        else:
            previous = None
    return found


def kind_of(match):
    for kind in ("path", "title", "name"):
        if match[kind]:
            return kind, collapse(match[kind])
    return "current", None


def check_sections(path, text, catalogue_entries, trees):
    titles, names = catalogue_entries
    faults = []
    outside = []
    for offset, _, title, kind, value in citations(text, names):
        where = f"{relative(path)}:{line_of(text, offset)}"
        if kind == "current":
            targets = [path]
        elif kind == "path":
            candidates = [ROOT / value, path.parent / value]
            targets = [candidate for candidate in candidates if candidate.exists()][:1]
            if not targets:
                # a root path is reported by the file reference check
                if value.split("/")[0] not in TOP_FOLDERS:
                    faults.append(f"{where}: section \"{title}\" cites a missing document {value}")
                continue
        elif kind == "name":
            targets = names.get(value.lower(), [])
        else:
            targets = titles.get(value, [])
            if not targets:
                outside.append(f"{where}: section \"{title}\" of *{value}*, a work outside the project, not checked")
                continue
        if len(targets) != 1:
            faults.append(f"{where}: section \"{title}\" cites \"{value}\", which names {len(targets)} documents")
            continue
        target = targets[0].resolve()
        if target not in trees:
            trees[target] = section_titles(parse(target, report_level=5)[0])
        if title not in trees[target]:
            faults.append(f"{where}: no section \"{title}\" in {relative(target)}")
    return faults, outside


def link_targets(text):
    blanked = blank_literals(text)
    for pattern in (EMBEDDED_LINK, NAMED_TARGET, DIRECTIVE):
        for match in pattern.finditer(blanked):
            yield match.start(1), "".join(match[1].split())


def check_links(path, text):
    faults = []
    count = 0
    for offset, target in link_targets(text):
        where = f"{relative(path)}:{line_of(text, offset)}"
        if target.endswith("_") or target.startswith("<"):
            continue
        count += 1
        # no document links to the web today; a URL is listed as a fault, so
        # adding one is a decision rather than a silent pass
        if URL.match(target):
            faults.append(f"{where}: absolute URL not checked: {target}")
            continue
        file_part = target.split("#")[0]
        if file_part and not (path.parent / file_part).exists():
            faults.append(f"{where}: link target {target} does not exist")
    return faults, count


def reference_bases(path, token):
    first = token.split("/")[0]
    tools = ROOT / "tools"
    if "/" in token and first in TOP_FOLDERS or token in TOP_FILES or token.startswith(".ci/"):
        return [ROOT, tools] if path.parent == tools else [ROOT]
    if path.parent != tools:
        return []
    if "/" in token and first and (tools / first).is_dir():
        return [tools, ROOT]
    if "/" not in token and token.endswith(TOOLS_EXTENSIONS):
        return [tools, ROOT]
    return []


def exists(token, bases):
    if any((base / token).exists() for base in bases):
        return True
    pattern = PLACEHOLDER.sub("*", token)
    return "*" in pattern and any(glob.glob(str(base / pattern)) for base in bases)


def in_commit(commit, token):
    status = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{commit}:{token}"],
                            capture_output=True).returncode
    return status == 0


def check_files(path, text):
    faults = []
    count = built = 0
    # link targets are checked as links
    linked = {offset for offset, _ in link_targets(text)}
    tokens = [(match.start(), match[0].rstrip(".,")) for match in TOKEN.finditer(text)
              if match.start() not in linked]
    # a path that the document says does not exist must not exist at any mention
    absent = {token for start, token in tokens if ABSENT.match(text, start + len(token))}
    for start, token in tokens:
        if token.startswith("build/"):
            built += 1
            continue
        bases = reference_bases(path, token)
        if not bases:
            continue
        count += 1
        where = f"{relative(path)}:{line_of(text, start)}"
        commit = AT_COMMIT.match(text, start + len(token))
        if commit:
            if not in_commit(commit[1], token):
                faults.append(f"{where}: {token} not found at commit {commit[1]}")
        elif token in absent:
            if exists(token, bases):
                faults.append(f"{where}: {token} exists, but the document says it does not")
        elif not exists(token, bases):
            faults.append(f"{where}: file reference {token} does not exist")
    return faults, count, built


def line_key(fault):
    number = fault.split(":")[1]
    return int(number) if number.isdigit() else 0


def main():
    os.chdir(ROOT)
    paths, faults = documents()
    entries = catalogue(ROOT)
    trees = {}
    notes = []
    links = files = built = sections = 0

    for path in paths:
        text = path.read_text()
        tree, messages = parse(path)
        trees[path.resolve()] = section_titles(tree)
        found = docutils_faults(path, messages)

        link_faults, count = check_links(path, text)
        found += link_faults
        links += count

        file_faults, count, build_count = check_files(path, text)
        found += file_faults
        files += count
        built += build_count

        section_faults, outside = check_sections(path, text, entries, trees)
        found += section_faults
        notes += outside
        sections += len(citations(text, entries[1])) - len(outside)
        faults += sorted(found, key=line_key)

    for line in notes + faults:
        print(line)
    summary = (f"{len(paths)} documents, {links} links, {files} file references, "
               f"{sections} section references, {built} build paths not checked, "
               f"{len(notes)} cited sections of outside works not checked")
    if faults:
        print(f"DOC CHECK FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}; {summary}")
        return 1
    print(f"DOC CHECK PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
