#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

top= folder= netlist= stages= clocks= sources= libs= boxes= threads=4 budget=3600
while (( $# )); do
  case $1 in
    --top) top=$2 ;;
    --folder) folder=$2 ;;
    --netlist) netlist=$2 ;;
    --stages) stages=$2 ;;
    --clocks) clocks=$2 ;;
    --sources) sources=$2 ;;
    --libs) libs=$2 ;;
    --blackboxes) boxes=$2 ;;
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    *) echo "check.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
for name in top folder netlist stages clocks sources libs; do
  if [[ -z ${!name} ]]; then
    echo "check.sh: --$name is missing" >&2
    exit 2
  fi
done
if [[ ! -s $netlist ]]; then
  echo "check.sh: no netlist at $netlist" >&2
  exit 2
fi
[[ $netlist = /* ]] || netlist=$PWD/$netlist
[[ $stages = /* ]] || stages=$PWD/$stages

# Work in the real folder, because the checker refuses paths through links
here=$PWD
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/check.log" "$work/layout.v"
mkdir -p "$work/in"
echo "equivalence: $top, $netlist against the RTL in $work"

# Write the netlist of a layout stage
if [[ $netlist = *.odb ]]; then
  EQUIV_DATABASE=$netlist EQUIV_NETLIST=$work/layout.v \
    laypnr -exit -no_init -threads "$threads" "$here/tools/eqcheck/write_netlist.tcl" > "$work/layout.log" 2>&1 \
    || { tail -n 20 "$work/layout.log"; exit 1; }
  echo "equivalence: netlist written from $netlist"
  netlist=$work/layout.v
fi

# Find scan chains, whose outputs and enable the RTL does not have
scan_ports=()
constants=
if grep -q 'SDFH' "$netlist"; then
  scan_ports=(scan_out)
  constants="constants: {scan_en: 0}"
  echo "equivalence: scan chains found, scan_out removed and scan_en held at 0"
fi

# Copy the netlist without scan outputs and cells that have no function
tclsh "$here/tools/eqcheck/prepare_netlist.tcl" "$netlist" "$work/in/netlist.v" "${scan_ports[@]}"
cp -r "$stages" "$work/in/stages"

# Write the reference
lib_words=()
for lib in $libs; do
  lib_words+=(--lib "$lib")
done
box_words=()
for box in $boxes; do
  box_words+=(--blackbox "$box")
done
remove_words=()
for port in "${scan_ports[@]}"; do
  remove_words+=(--remove-port "$port")
done
source_paths=()
for file in $sources; do
  [[ $file = /* ]] || file=$here/$file
  source_paths+=("$file")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" "${remove_words[@]}" --threads "$threads" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "${source_paths[@]}" \
  > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; exit 1; }
echo "equivalence: reference written, findings by kind:" $(awk '{print $1}' "$work/in/reference.findings" | sort | uniq -c)

# Declare the black boxes in each synthesis stage, which names them without a definition
if [[ -n $boxes ]]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/reference.v.boxes" >> "$stage"
  done
fi

# Hold the dont-care reading only where the reference holds x
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x, compared as dont_care"
fi

# Write the job
clock_list=$(printf "'%s', " $clocks)
lib_list=$(printf "'%s', " $libs)
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  if (( $(wc -w <<< "$clocks") > 1 )); then
    echo "control_rule: off"
  fi
  if [[ -n $constants ]]; then
    echo "$constants"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'check.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 5 run.log
case $status in
  0) echo "equivalence: $top PASS" ;;
  1) echo "equivalence: $top FAIL, not equivalent (see $work/check.log)" ;;
  2) echo "equivalence: $top FAIL, no answer within ${budget} s" ;;
  *) echo "equivalence: $top FAIL, exit $status" ;;
esac
exit $status
