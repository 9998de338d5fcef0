#!/usr/bin/env python3
"""deliberate test bug: the net on one register pin takes a detour, modelled as its extracted
resistance and capacitance scaled up together until the net carries CAP_FF of wire:
net_detour.py REGISTER PIN CAP_FF."""

import re
import sys

sys.path.insert(0, "tests/faults")
from built import final, rewrite

register, pin, target = sys.argv[1], sys.argv[2], float(sys.argv[3]) * 1e-3


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def detour(text):
    if not re.search(r"^\*C_UNIT 1 PF$", text[:2000], re.M):
        sys.exit("parasitics not in pF")
    names = text[text.index("*NAME_MAP"):text.index("\n*D_NET ")]
    index = [key for key, name in re.findall(r"^(\*\d+) (\S+)$", names, re.M)
             if unescape(name).split("$")[0] == register]
    if len(index) != 1:
        sys.exit(f"{len(index)} instances named {register} in the parasitics")
    found = re.search(r"^\*D_NET (\S+) (\S+)\n\*CONN\n(?:\*[IP] [^\n]*\n)*?\*I %s:%s I .*?^\*END$"
                      % (re.escape(index[0]), re.escape(pin)), text, re.M | re.S)
    if not found:
        sys.exit(f"no net on {register}/{pin} in the parasitics")
    total = float(found.group(2))
    if total <= 0 or total >= target:
        sys.exit(f"{register}/{pin}: net {found.group(1)} already carries {total * 1e3:g} fF")
    factor = target / total
    head, body = found.group(0).split("\n", 1)
    body = re.sub(r"^(\d+ .* )(\S+)$", lambda m: m.group(1) + f"{float(m.group(2)) * factor:g}", body, flags=re.M)
    head = f"*D_NET {found.group(1)} {target:g}"
    print(f"{register}/{pin}: net {found.group(1)} from {total * 1e3:g} to {target * 1e3:g} fF, resistance scaled by {factor:.3g}")
    return text[:found.start()] + head + "\n" + body + text[found.end():]


rewrite(final("bipred_eval.spef"), detour)
