#!/bin/bash
# eqcheck of a layout netlist against the RTL: tools/eqcheck.sh NETLIST STAGES FILES OUT
# STAGES is one folder of synthesis stages, or several separated by ':' (an ECO's netlist takes
# the base's stages and those of its own patched RTL).
# The reference comes from gatesyn ref, both without the scan outputs; scan_en and
# scan_mode are held at 0, and both resets are applied first.
# eqcheck refuses links and inputs in its own folder, so it runs in the real OUT with the
# inputs one folder below.
set -euo pipefail

netlist=$1
stages=$2
files=$3
out=$(realpath -m "$4")
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$out"
mkdir -p "$out/inputs"

libs=()
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
  done
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
libs+=("$(ls $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz)" "$(ls $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_*.lib.gz)" "$(ls $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)")
for macro in fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64; do
  libs+=("$lib_dir/$macro.lib")
done

# reference from the RTL
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top einbeck_lzp "${lib_flags[@]}" --remove-port scan_out \
  --findings "$out/inputs/ref.findings" -f "$files" -o "$out/inputs/ref.v"

# the netlist without scan outputs and without the tap cells, which have no function; with
# EQUIVALENCE_BINDINGS, the spare flops that hold registers are named after them
python3 - "$netlist" "$out/inputs/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*TAPCELL_\S+ \S+ \(\);\n", "", text, flags=re.M)
header = re.search(r"module\s+einbeck_lzp\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
ports = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + ports + text[header.end(1):]
text = re.sub(r"^(\s*)output\s+(\[16:0\])\s*scan_out\s*;", r"\1wire \2 scan_out;", text, count=1, flags=re.M)
# a metal-only revision's registers stand in spare flops: each takes its register's name
# from the binding report (EQUIVALENCE_BINDINGS, eco/eco_spares.tcl)
import os
bindings = os.environ.get("EQUIVALENCE_BINDINGS", "")
if bindings:
    renamed = 0
    for line in open(bindings).read().splitlines()[1:]:
        change, gate, kind, part, spare, cell, distance, output = line.split("\t")
        if kind != "SDFH":
            continue
        register = "\\" + gate.replace("\\", "") + " "
        text, count = re.subn(r"(^\s*SDFH\S+\s+)" + re.escape(spare) + r"(\s*\()", lambda m: m.group(1) + register + m.group(2), text, flags=re.M)
        if count == 0 and re.search(r"^\s*SDFH\S+\s+" + re.escape(register), text, flags=re.M):
            continue
        if count != 1:
            sys.exit(f"eqcheck.sh: spare flop {spare} appears {count} times in the netlist")
        renamed += 1
    print(f"eqcheck.sh: {renamed} spare flops take their registers' names", file=sys.stderr)
# Spares that no change uses (EQUIVALENCE_DROP_SPARES=1, flow/spares.tcl) have no function with
# scan_en held at 0: a spare gate drives nothing, and an unused spare flop loads its island's tie
# and drives only the next flop's scan input, which then reads a constant. They are left out of
# the copy, as the taps are, since no reset sets the flops and the search finds no partner for them.
if os.environ.get("EQUIVALENCE_DROP_SPARES", "") == "1":
    dropped = 0
    def drop(match):
        global dropped
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell.startswith("SDFH"):
            data = re.search(r"\.D\(([^)]*)\)", pins)
            output = re.search(r"\.QN\(([^)]*)\)", pins)
            if not data or not re.fullmatch(r"spare_\d+_tie_lo", data.group(1).strip()):
                return match.group(0)
            dropped += 1
            return f" assign {output.group(1).strip()} = 1'b0;\n" if output else ""
        if cell.startswith("TIE") or re.search(r"\.Y\(", pins):
            return match.group(0)
        dropped += 1
        return ""
    text = re.sub(r"^\s*(\S+)\s+(spare_\d+_\w+)\s*\((.*?)\);\n", drop, text, flags=re.M | re.S)
    print(f"eqcheck.sh: {dropped} unused spare cells left out", file=sys.stderr)
open(sys.argv[2], "w").write(text)
PYTHON

hints=()
index=0
IFS=: read -ra stage_dirs <<< "$stages"
for dir in "${stage_dirs[@]}"; do
  cp -r "$dir" "$out/inputs/stages$index"
  hints+=("'inputs/stages$index'")
  index=$((index + 1))
done
hint_list=$(IFS=,; echo "${hints[*]}")

# the proof takes golden_x free, under which an x of the reference must match every value, so
# the RTL must make none
x_findings=$(grep -E "^(x|undriven|full_case|parallel_case) " "$out/inputs/ref.findings" || true)
if [ -n "$x_findings" ]; then
  echo "eqcheck.sh: FAIL, the reference written from the RTL holds x; mend these places in the RTL:" >&2
  echo "$x_findings" >&2
  grep "can pass the end" "$out/inputs/ref.findings" >&2 || true
  exit 1
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'einbeck_lzp'
verilog_design2_top: 'einbeck_lzp'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 6
${EQUIVALENCE_UNSET:+unset_registers: $EQUIVALENCE_UNSET}
hints: [${hint_list}]
threads: ${THREADS:-8}
budget_wall_s: ${EQUIVALENCE_WALL_S:-1500}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out"
eqcheck --config job.yaml
