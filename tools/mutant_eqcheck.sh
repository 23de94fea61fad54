#!/bin/bash
# eqcheck of a mutated copy of lzp_huff_dist.sv against the RTL:
# tools/mutant_eqcheck.sh module|design MUTANT OUT, with PLATFORM_DIR set as for synthesis
# module: the mutated module alone against lzp_huff_dist, inputs free, rst_n applied first.
# design: the whole design with the copy in place of the original, through tools/synth.tcl
# and tools/eqcheck.sh against the unchanged file list.
set -euo pipefail

level=$1
mutant=$2
out=$(realpath -m "$3")
threads=${THREADS:-4}
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$out"
mkdir -p "$out/rtl"
sed "s/^module lzp_huff_dist_mutant\$/module lzp_huff_dist/" "$mutant" > "$out/rtl/lzp_huff_dist.sv"

if [ "$level" = design ]; then
  sed "s|^rtl/lzp_huff_dist.sv\$|$out/rtl/lzp_huff_dist.sv|" rtl/files.f > "$out/rtl/files.f"
  grep -q "^$out/rtl/lzp_huff_dist.sv\$" "$out/rtl/files.f"
  mkdir -p "$out/synth"
  SYNTH_FILES=$out/rtl/files.f SYNTH_OUT=$out/synth SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$threads \
    gatesyn tools/synth.tcl > "$out/synth/synth.log" 2>&1 || { tail -20 "$out/synth/synth.log"; exit 1; }
  THREADS=$threads bash tools/eqcheck.sh "$out/synth/einbeck_lzp.v" "$out/synth/stages" rtl/files.f "$out/eqcheck"
  exit
fi

# module alone, LVT cells
libs=()
for group in INVBUF SIMPLE AO OA; do
  libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)")
done
libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)")
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

mkdir -p "$out/eqcheck/inputs"
gatesyn --top lzp_huff_dist "${lib_flags[@]}" --threads "$threads" --same-polarity \
  --dont-use 'DFFHQx4*' --dont-use 'DFFLQ*' --dont-use 'DFFASRHQN*' --dont-use 'SDF*' --dont-use 'DHL*' --dont-use 'DLL*' \
  --stages "$out/eqcheck/inputs/stages" -o "$out/eqcheck/inputs/net.v" rtl/lzp_pkg.sv "$out/rtl/lzp_huff_dist.sv" \
  > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }
gatesyn ref --top lzp_huff_dist "${lib_flags[@]}" --findings "$out/eqcheck/inputs/ref.findings" \
  -o "$out/eqcheck/inputs/ref.v" rtl/lzp_pkg.sv rtl/lzp_huff_dist.sv

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/eqcheck/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: 'lzp_huff_dist'
verilog_design2_top: 'lzp_huff_dist'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
hints: ['inputs/stages']
threads: ${threads}
budget_wall_s: ${EQUIVALENCE_WALL_S:-600}
trace_vcd: 'difference.vcd'
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$out/eqcheck"
eqcheck --config job.yaml
