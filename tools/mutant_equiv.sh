#!/usr/bin/env bash
# equivalence of surviving sign-off mutants with the RTL (make mutant_equiv)
set -euo pipefail

cd "$(dirname "$0")/.."
SYNTH_EXE=${SYNTH_EXE:-gatesyn}
EQUIV_EXE=${EQUIV_EXE:-eqcheck}
THREADS=${THREADS:-4}
BUDGET=${MUTANT_EQUIV_BUDGET:-1200}
JOBS=${MUTANT_EQUIV_JOBS:-m30 m98 m108 control}
: "${SYNTH_LIBS:?SYNTH_LIBS is not set (make mutant_equiv sets it from tools/tools.mk)}"
: "${SYNTH_DONT_USE:?SYNTH_DONT_USE is not set (make mutant_equiv sets it from tools/tools.mk)}"

# eqcheck refuses paths through a link, and build is one
mkdir -p "${MUTANT_EQUIV_BUILD:-build/mutant_equiv}"
BUILD=$(realpath "${MUTANT_EQUIV_BUILD:-build/mutant_equiv}")
RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for tool in "$SYNTH_EXE" "$EQUIV_EXE" python3 taskset; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool is not installed"; exit 1; }
done

# eqcheck runs helper threads beyond its threads key, so every job is also
# held to THREADS cores
CPUS=${MUTANT_EQUIV_CPUS:-0-$((THREADS - 1))}

# the unit: cu_control with the pair pipeline, ranking and result formatter,
# wired as in the top; every other net of theirs is a port of the unit
write_unit() {
    python3 - "$1" "$2" <<'EOF'
import re, sys
top_file, out = sys.argv[1], sys.argv[2]
rtl = top_file.rsplit('/', 1)[0] + '/'
top = open(top_file).read()
cluster = ['u_cu_control', 'u_pair_issue', 'u_bi_average', 'u_satd_4x4',
           'u_cost_accumulate', 'u_rank_three', 'u_result_out']
# the top reads done_killed only beside done_valid
assigns = ['ev_pair_completed', 'ev_pair_killed']

insts = {}
for m in re.finditer(r'^\s*(\w+)\s*(?:#\(.*?\))?\s*(u_\w+)\s*\((.*?)\);', top, re.M | re.S):
    insts[m.group(2)] = (m.group(1), dict(re.findall(r'\.(\w+)\s*\(([^()]*)\)', m.group(3))))
missing = [u for u in cluster if u not in insts]
if missing:
    sys.exit(f'the top has no instance {missing}')

def directions(module):
    text = open(rtl + module + '.sv').read()
    head = text[:text.index(');') + 2]
    return {n: d for d, n in re.findall(r'\b(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)', head)}

widths = {n: (w or '').strip() for w, n in re.findall(r'logic\s*(\[[^\]]*\])?\s*(\w+)\s*[;,]', top)}
def nets(expr):
    return [n for n in re.findall(r'[A-Za-z_]\w*', expr) if n in widths]

driven, read, read_outside = set(), set(), set()
for u, (module, conn) in insts.items():
    d = directions(module)
    for pin, expr in conn.items():
        if pin not in d:
            sys.exit(f'{u} has no port {pin}')
        if u in cluster:
            (driven if d[pin] == 'output' else read).update(nets(expr))
        elif d[pin] == 'input':
            read_outside.update(nets(expr))
for m in re.finditer(r'assign\s+(\w+)\s*=\s*(.*?);', top, re.S):
    if m.group(1) in assigns:
        read.update(nets(m.group(2)))
        driven.add(m.group(1))
    else:
        read_outside.update(nets(m.group(2)))
inputs = sorted(read - driven)
outputs = sorted(n for n in driven if n in read_outside)

def decl(n):
    return (widths[n] + ' ' if widths[n] else '') + n
text = ['module control_core (']
text.append(',\n'.join([f'    input  logic {decl(n)}' for n in inputs] +
                       [f'    output logic {decl(n)}' for n in outputs]))
text += [');', '']
text += [f'    logic {decl(n)};' for n in sorted(driven - set(outputs))]
text.append('')
for a in assigns:
    text.append('    ' + re.search(r'(assign\s+' + a + r'\s*=\s*.*?;)', top, re.S).group(1))
for u in cluster:
    block = re.search(r'^([ \t]*\w+\s*(?:#\(.*?\))?\s*' + u + r'\s*\(.*?\);)', top, re.M | re.S).group(1)
    text += ['', block]
text += ['', 'endmodule', '']
open(out, 'w').write('\n'.join(text))
print(f'control_core: {len(inputs)} inputs, {len(outputs)} outputs')
EOF
}

# exact text edit of one file, refused unless the old text occurs exactly once
mutate() {
    python3 - "$1" "$2" "$3" <<'EOF'
import sys
path, old, new = sys.argv[1], open(sys.argv[2]).read(), open(sys.argv[3]).read()
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f'FAIL: {path}: the text to mutate occurs {count} times, not once')
open(path, 'w').write(text.replace(old, new))
EOF
}

# the relation for the hints: every register bit of the candidate that the
# register record pairs with one of the golden, as the complement (the flops
# store QN), and each clock gate with its twin; registers named in the job's
# own lines are left to those lines
write_hints() {
    python3 - "$@" <<'EOF'
import re, sys
ref, ladder, net, lines, out_path = sys.argv[1:6]
t = open(ref).read()
golden, words = {}, {}
for par, cell, body in re.findall(r'\\\$dff\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);', t, re.S):
    q = re.search(r'\.Q\((.*?)\)\s*$', body.strip(), re.S).group(1).strip()
    w = int(re.search(r"WIDTH\(32'd(\d+)\)", par).group(1))
    whole = re.fullmatch(r'\\(\S+)', q)
    one_bit = re.fullmatch(r'\\(\S+)\s+\[(\d+)\]', q)
    if whole:
        words[whole.group(1)] = (cell, w)
        for i in range(w):
            golden[whole.group(1) if w == 1 else f'{whole.group(1)}[{i}]'] = (cell, i)
    elif one_bit and w == 1:
        golden[f'{one_bit.group(1)}[{one_bit.group(2)}]'] = (cell, 0)
    else:
        sys.exit(f'FAIL: register {cell} drives {q}, which the pairing does not read')
kept = {}
for line in open(ladder):
    f = line.rstrip('\n').split('\t')
    if len(f) == 6 and f[1] == 'kept':
        if (f[3], f[4]) != ('QN', 'inverted'):
            sys.exit(f'FAIL: register record line not of the expected form: {line.strip()}')
        kept[f[0]] = f[2]
missing = [s for s in kept if s not in golden]
if missing or not kept:
    sys.exit(f'FAIL: no golden register for {missing[:5] or "any record line"}')

body = open(lines).read()
own = re.findall(r'^#\s*own\s+(\S+)', body, re.M)
def a_word(m):
    name, bit = m.group(1).partition('#')[::2]
    cell, w = words[name]
    return f'A:@q:{cell}[{bit}]' if bit else f'A:@q:{cell}[{w - 1}:0]'
def b_word(m):
    name, bit = m.group(1).partition('#')[::2]
    if bit:
        return f'B:@q:{kept[f"{name}[{bit}]"]}'
    if name in kept:
        bits = [kept[name]]
    else:
        bits = [kept[f'{name}[{i}]'] for i in range(words[name][1] - 1, -1, -1)]
    return ' '.join(f'B:@q:{b}' for b in bits)
body = re.sub(r'A\{([^}]+)\}', a_word, body)
body = re.sub(r'B\{([^}]+)\}', b_word, body)

out = open(out_path, 'w')
pairs = 0
for src, inst in kept.items():
    if any(src == s or src.startswith(s + '[') for s in own):
        continue
    cell, i = golden[src]
    out.write(f'word a{pairs} = A:@q:{cell}[{i}]\nword b{pairs} = B:@q:{inst}\n'
              f'map b{pairs} = ~a{pairs}\nstart a{pairs} = ~b{pairs}\n')
    pairs += 1
nets = open(net).read()
gates = 0
for inst in re.findall(r'^\s*ICG\w+\s+\\(\S+)\s*\(', t, re.M):
    if re.search(r'^\s*ICG\w+\s+\\' + re.escape(inst) + r'\s*\(', nets, re.M):
        out.write(f'word g{gates} = A:@q:{inst}\nword h{gates} = B:@q:{inst}\n'
                  f'map h{gates} = g{gates}\nstart g{gates} = h{gates}\n')
        gates += 1
out.write(body)
print(f'hints: {pairs} register bits and {gates} clock gates paired, {len(own)} registers in the job\'s own lines')
EOF
}

# job definitions: file, old text, new text, the job's own hint lines, expected verdict
define_job() {
    local job=$1 dir=$2
    case $job in
    m30)
        file=rtl/cu_control.sv
        expect=equivalent
        cat > "$dir/old.txt" <<'EOF'
    if (prep_busy) begin
      if (prep_step == PREP_SUM) begin
EOF
        # the mutant writes the pairwise average into vec_x at the average
        # step without prep_busy, and the write inside the block gives the
        # same value under the stricter condition
        cat > "$dir/new.txt" <<'EOF'
    if (prep_step == PREP_AVERAGE) begin
      for (int l = 0; l < 2; l++) begin
        vec_x[l][4] <= average_x[l];
      end
    end

    if (prep_busy) begin
      if (prep_step == PREP_SUM) begin
EOF
        # the prepare counter stands at the average step only while busy
        cat > "$dir/lines.txt" <<'EOF'
word Kpb = A{u_cu_control.prep_busy}
word Kps = A{u_cu_control.prep_step}
inv Kpb | (Kps != 4'd1)
EOF
        ;;
    m98)
        file=rtl/cu_control.sv
        expect=equivalent
        cat > "$dir/old.txt" <<'EOF'
    if (cu_end_start) begin
      cu_end_base <= win_valid ? win_index : 5'd0;
EOF
        # the mutant inverts the condition for cu_end_base alone, so the
        # CU number keeps the original load
        cat > "$dir/new.txt" <<'EOF'
    if (!cu_end_start) begin
      cu_end_base <= win_valid ? win_index : 5'd0;
    end
    if (cu_end_start) begin
EOF
        # the base is read only in the end state, and the winner stands still
        # from the second winner stage to the end of the CU
        cat > "$dir/lines.txt" <<'EOF'
# own u_cu_control.cu_end_base
word Kes = A{u_cu_control.ev_state}
word Kws = A{u_cu_control.win_stage}
word Kwv = A{u_cu_control.win_valid}
word Kwi = A{u_cu_control.win_index}
word Kgb = A{u_cu_control.cu_end_base}
word Kcv = A{u_cu_control.cu_end_valid}
word Kncb = B{u_cu_control.cu_end_base}
inv Kes != 2'd3
inv (Kws != 3'd4) & (Kws != 3'd5) & (Kws != 3'd6) & (Kws != 3'd7)
inv (Kes != 2'd0) | (Kws == 3'd0)
inv Kcv == (Kes == 2'd2)
inv (Kes != 2'd2) | (Kgb == ({Kwv, Kwv, Kwv, Kwv, Kwv} & Kwi))
inv (Kes != 2'd2) | (Kncb == ~(Kgb))
inv ((Kes != 2'd1) | ((Kws != 3'd2) & (Kws != 3'd3))) | (Kncb == ~({Kwv, Kwv, Kwv, Kwv, Kwv} & Kwi))
start Kgb = ~(Kncb)
start Kncb = ~(Kgb)
EOF
        ;;
    m108)
        file=rtl/pair_issue.sv
        expect=equivalent
        echo "                next_tag <= next_tag + 2'd1;" > "$dir/old.txt"
        echo "                next_tag <= (next_tag + 2'd1) & 2'b01;" > "$dir/new.txt"
        write_lines_108 > "$dir/lines.txt"
        ;;
    control)
        file=rtl/cu_control.sv
        expect=different
        echo "      grant_count_l0 <= ent_words[list_next[0][0]][0];" > "$dir/old.txt"
        echo "      grant_count_l0 <= ent_words[list_next[0][0]][0] & 10'h3fe;" > "$dir/new.txt"
        : > "$dir/lines.txt"
        ;;
    *)
        echo "FAIL: no job $job"; exit 1 ;;
    esac
}

# mutant 108 runs the tags 0, 1, 0, 1. Each tag register of the candidate
# holds the low bit of the golden's, and each of its two table rows the row
# of the last golden tag of that parity. The golden keeps every tag in flight
# within the issuing pair m and the one before it, o, and lets no pair start
# while a block of o is in flight, because block 0 of m is still ahead then.
write_lines_108() {
    python3 - <<'EOF'
stages = [  # valid, tag, index (or first flag) of each stage, in order
    ('u_pair_issue.read_valid', 'u_pair_issue.read_tag', 'u_pair_issue.read_index'),
    ('u_pair_issue.op_valid', 'u_pair_issue.op_tag', 'u_pair_issue.op_index'),
    ('u_bi_average.avg_valid', 'u_bi_average.avg_tag', 'u_bi_average.avg_index'),
    ('u_satd_4x4.row_valid', 'u_satd_4x4.row_tag', 'u_satd_4x4.row_index'),
    ('u_satd_4x4.column_valid', 'u_satd_4x4.column_tag', 'u_satd_4x4.column_index'),
    ('u_satd_4x4.partial_valid', 'u_satd_4x4.partial_tag', 'u_satd_4x4.partial_index'),
    ('u_satd_4x4.satd_valid', 'u_satd_4x4.satd_tag', 'u_satd_4x4.satd_first'),
    ('u_cost_accumulate.kill_valid', 'u_cost_accumulate.kill_tag', None),
]
tags = ['u_pair_issue.next_tag', 'u_pair_issue.issue_tag', 'u_cost_accumulate.live_tag'] + [s[1] for s in stages]
tables = ['u_cost_accumulate.pair_rate', 'u_cost_accumulate.pair_index']
done = ['u_cost_accumulate.done_index', 'u_cost_accumulate.done_killed']
out = []
for r in [t + '[1]' for t in tags] + tables + done:
    out.append(f'# own {r}')

def word(name, reg, side='A'):
    out.append(f'word {name} = {side}{{{reg}}}')
word('Kn', 'u_pair_issue.next_tag')
word('Kiv', 'u_pair_issue.issue_valid')
word('Kit', 'u_pair_issue.issue_tag')
word('Kix', 'u_pair_issue.issue_index')
word('Klv', 'u_cost_accumulate.live')
word('Klt', 'u_cost_accumulate.live_tag')
word('Kdv', 'u_cost_accumulate.done_valid')
for s, (v, t, i) in enumerate(stages, 1):
    word(f'V{s}', v)
    word(f'T{s}', t)
    if i:
        word(f'I{s}', i)
m, o = '(Kn - 2\'d1)', '(Kn - 2\'d2)'
first = {s: (f'I{s}' if i.endswith('first') else f"(I{s} == 4'd0)") for s, (v, t, i) in enumerate(stages, 1) if i}

# candidate tags: the low bit is paired, the high one stays 0
for r in tags:
    base = r.split('.')[-1]
    out.append(f'word H_{base} = A{{{r}#1}}')
    out.append(f'word NH_{base} = B{{{r}#1}}')
    out.append(f"inv NH_{base} == 1'b1")
    out.append(f'start H_{base} = ~(NH_{base})')
    out.append(f'start NH_{base} = ~(H_{base})')

# tags in flight
out.append(f'inv ~Kiv | (Kit == {m})')
out.append(f'inv ~Klv | (Klt == {m}) | (Klt == {o})')
for s in range(1, 9):
    out.append(f'inv ~V{s} | (T{s} == {m}) | (T{s} == {o})')
# blocks of o stay ahead of those of m
for s in range(1, 9):
    for later in range(s + 1, 9):
        out.append(f'inv ~(V{s} & (T{s} == {o}) & V{later} & (T{later} == {m}))')
# block 0 of m is ahead of the rest of m, and issued no longer ago than its stage
for s in range(1, 8):
    out.append(f'inv ~(V{s} & (T{s} == {m}) & {first[s]}) | (Kix <= 4\'d{s})')
    for later in range(s + 1, 9):
        out.append(f'inv ~(V{s} & (T{s} == {m}) & {first[s]} & V{later} & (T{later} == {m}))')
for s in range(1, 9):
    out.append(f"inv ~(Kiv & (Kix == 4'd0) & V{s} & (T{s} == {m}))")
pending = ' | '.join([f"(Kiv & (Kix == 4'd0))"] + [f'(V{s} & (T{s} == {m}) & {first[s]})' for s in range(1, 8)])
# while o is in flight or live, block 0 of m is still to come
for s in range(1, 8):
    out.append(f'inv ~(V{s} & (T{s} == {o})) | (Kiv & ({pending}))')
out.append(f'inv ~(Klv & (Klt == {o})) | (Kiv & ({pending}))')

# table rows of the candidate for the tags in flight, and the done fields
for tb in tables:
    base = tb.split('.')[-1]
    for t in range(4):
        word(f'GR_{base}{t}', f'{tb}[{t}]')
    for t in range(4):
        word(f'NR_{base}{t}', f'{tb}[{t}]', 'B')
        out.append(f'start NR_{base}{t} = ~(GR_{base}{t})')
        out.append(f'start GR_{base}{t} = ~(NR_{base}{t})')
    for t in range(4):
        out.append(f"inv ~(Kiv & (Kit == 2'd{t})) | (NR_{base}{t % 2} == ~(GR_{base}{t}))")
        for s in range(1, 8):
            out.append(f"inv ~(V{s} & (T{s} == 2'd{t})) | (NR_{base}{t % 2} == ~(GR_{base}{t}))")
for d in done:
    base = d.split('.')[-1]
    word(f'GD_{base}', d)
    word(f'ND_{base}', d, 'B')
    out.append(f'inv ~Kdv | (ND_{base} == ~(GD_{base}))')
    out.append(f'start GD_{base} = ~(ND_{base})')
    out.append(f'start ND_{base} = ~(GD_{base})')
print('\n'.join(out))
EOF
}

LIBS=()
for lib in $SYNTH_LIBS; do LIBS+=(--lib "$lib"); done
DONT_USE=()
for cell in $SYNTH_DONT_USE; do DONT_USE+=(--dont-use "$cell"); done
LIB_LIST=$(printf "'%s', " $SYNTH_LIBS)

rm -rf "$BUILD/unit" && mkdir -p "$BUILD/unit"
write_unit rtl/bipred_eval.sv "$BUILD/unit/control_core.sv"

status=0
summary=$BUILD/summary.txt
: > "$summary"
closing=()
failed=()
for job in $JOBS; do
    dir=$BUILD/$job
    rm -rf "$dir" && mkdir -p "$dir/orig" "$dir/mutated" "$dir/in"
    cp -r rtl "$dir/orig/" && cp -r rtl "$dir/mutated/"
    define_job "$job" "$dir"

    # mutation
    mutate "$dir/mutated/$file" "$dir/old.txt" "$dir/new.txt"
    if diff -u "$dir/orig/$file" "$dir/mutated/$file" > "$dir/mutation.diff"; then
        echo "FAIL: $job: the mutation left $file as it was"; exit 1
    fi
    cat "$dir/mutation.diff"

    # golden: the reference of the original RTL. Assertions are left out on
    # both sides by the reader's own option, as synthesis leaves them out, so
    # no text of the RTL is stripped.
    (cd "$dir/orig" && "$SYNTH_EXE" ref --top control_core "${LIBS[@]}" --ignore-assertions \
        -o "$dir/in/ref.v" --findings "$dir/in/ref.found" $RTL_FILES "$BUILD/unit/control_core.sv") \
        > "$dir/ref.log" 2>&1 || { tail -20 "$dir/ref.log"; echo "FAIL: $job: no reference"; exit 1; }
    if grep -E '^(undriven|z|stop) ' "$dir/in/ref.found"; then
        echo "FAIL: $job: undriven nets or z in the reference"; exit 1
    fi

    # candidate: the mutated RTL as cells, every register kept with its
    # power-up left open, so that the register record pairs them all
    (cd "$dir/mutated" && "$SYNTH_EXE" --top control_core "${LIBS[@]}" "${DONT_USE[@]}" \
        --threads "$THREADS" --same-polarity --registers keep --block --provable --ignore-assertions \
        --stages "$dir/in/stages" -o "$dir/in/net.v" $RTL_FILES "$BUILD/unit/control_core.sv") \
        > "$dir/synth.log" 2>&1 || { tail -20 "$dir/synth.log"; echo "FAIL: $job: no netlist"; exit 1; }

    write_hints "$dir/in/ref.v" "$dir/in/stages/ladder.txt" "$dir/in/net.v" "$dir/lines.txt" "$dir/in/hints.lec"

    # the reset is held long enough for the tags in the pair pipeline to flush
    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'control_core'
verilog_design2_top: 'control_core'
liberty_files: [${LIB_LIST%, }]
mode: reset
registers: free
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst: 1}
reset_cycles: 10
hints: ['in/stages', 'in/hints.lec']
threads: $THREADS
budget_wall_s: $BUDGET
report_json: report.json
EOF

    start=$(date +%s)
    set +e
    (cd "$dir" && taskset -c "$CPUS" "$EQUIV_EXE" --config job.yaml > equiv.log 2>&1)
    code=$?
    set -e
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -o 'Verdict: .*' "$dir/equiv.log" | cut -c1-200 || true)
    case $code in
        0) found=equivalent ;;
        1) found=different ;;
        2) found=undecided ;;
        *) found="refused or failed (exit $code)" ;;
    esac
    if [ "$found" = "$expect" ]; then
        result=PASS
    else
        result=FAIL
        status=1
    fi
    printf '%-8s expected %-10s found %-10s exit %s  %4d s  %s\n' "$job" "$expect" "$found" "$code" "$seconds" "$result" | tee -a "$summary"
    case $code in
        0) word=equal ;;
        1) word=different ;;
        2) word=undecided ;;
        *) word="failed (exit $code)" ;;
    esac
    closing+=("$(printf '%-8s %-10s %5d s  (expected %s)' "$job" "$word" "$seconds" "${expect/equivalent/equal}")")
    if [ "$result" = FAIL ]; then
        failed+=("$job")
    fi
    echo "    $verdict" | tee -a "$summary"
    python3 - "$dir/report.json" <<'EOF' | tee -a "$summary"
import json, re, sys
try:
    hints = json.load(open(sys.argv[1])).get('hints') or ''
except (OSError, ValueError):
    sys.exit()
for m in re.finditer(r'A B, (step(?: again)?):.*?(\d+ of \d+ goals proved)', hints):
    print(f'    hints, {m.group(1)}: {m.group(2)}')
end = re.search(r'; end: ([^;]*)', hints)
if end:
    print(f'    hints, end: {end.group(1)}')
EOF

    # what stays open, for a job without an answer
    if [ "$found" = undecided ]; then
        (cd "$dir" && rm -f open.txt && taskset -c "$CPUS" "$EQUIV_EXE" open --config job.yaml open.txt > open.log 2>&1) || true
        grep -E '^(not proved|proved)' "$dir/open.log" | sed 's/^/    open: /' | tee -a "$summary" || true
    fi
done

# closing lines: every job with its verdict and wall time
echo "verdicts:" | tee -a "$summary"
for line in "${closing[@]}"; do
    echo "  $line" | tee -a "$summary"
done
for job in m30 m98 m108 control; do
    case " $JOBS " in
        *" $job "*) ;;
        *) echo "  $(printf '%-8s %-10s' "$job" "not run")" | tee -a "$summary"; failed+=("$job"); status=1 ;;
    esac
done
if [ $status -eq 0 ]; then
    echo "PASS: mutants 30, 98 and 108 are equivalent to the RTL, and the control mutant differs" | tee -a "$summary"
else
    echo "FAIL: ${failed[*]} (every job must run and end as expected, and an undecided job fails); see $summary" | tee -a "$summary"
fi
exit $status
