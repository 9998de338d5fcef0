#!/usr/bin/env python3
"""Copy an RTL file with only the named concurrent assertions left in it."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('output')
parser.add_argument('--keep', action='append', default=[])
args = parser.parse_args()

text = open(args.source).read()


def statement_end(start):
    depth = 0
    quoted = False
    for i in range(start, len(text)):
        c = text[i]
        if quoted:
            if c == '"' and text[i - 1] != '\\':
                quoted = False
        elif c == '"':
            quoted = True
        elif c == '(':
            depth += 1
        elif c == ')':
            depth -= 1
        elif c == ';' and depth == 0:
            return i + 1
    sys.exit(f'FAIL: {args.source}: an assertion has no end')


pieces, kept, position = [], [], 0
for m in re.finditer(r'^[ \t]*(\w+)\s*:\s*assert\s+property\b', text, re.M):
    if m.start() < position:
        continue
    end = statement_end(m.end())
    if m.group(1) in args.keep:
        kept.append(m.group(1))
    else:
        pieces.append(text[position:m.start()])
        position = end
pieces.append(text[position:])
missing = [k for k in args.keep if k not in kept]
if missing:
    sys.exit(f'FAIL: {args.source}: no assertion {", ".join(missing)}')

out = ''.join(pieces)
if re.search(r'\bassert\s+property\b', out) and len(re.findall(r'\bassert\s+property\b', out)) != len(kept):
    sys.exit(f'FAIL: {args.source}: an assertion without a label is left')
open(args.output, 'w').write(out)
print(f'{args.source}: kept {", ".join(kept)}')
