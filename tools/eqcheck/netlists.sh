#!/usr/bin/env bash
# Equivalence of two netlists of one level
set -euo pipefail
top= folder= reference= netlist= clocks= libs= boxes= sources= threads=4 budget=3600
while (( $# )); do
  case $1 in
    --top) top=$2 ;;
    --folder) folder=$2 ;;
    --reference) reference=$2 ;;
    --netlist) netlist=$2 ;;
    --clocks) clocks=$2 ;;
    --libs) libs=$2 ;;
    --blackboxes) boxes=$2 ;;
    --sources) sources=$2 ;;
    --threads) threads=$2 ;;
    --budget) budget=$2 ;;
    *) echo "netlists.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
for name in top folder reference netlist clocks libs; do
  if [[ -z ${!name} ]]; then
    echo "netlists.sh: --$name is missing" >&2
    exit 2
  fi
done
here=$PWD
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/check.log"
mkdir -p "$work/in"
echo "equivalence: $top, $netlist against $reference in $work"

# Write each layout's netlist and drop the cells without a function
for side in reference netlist; do
  path=${!side}
  [[ -f $path ]] || { echo "netlists.sh: no $side at $path" >&2; exit 2; }
  [[ $path = /* ]] || path=$here/$path
  if [[ $path = *.odb ]]; then
    EQUIV_DATABASE=$path EQUIV_NETLIST=$work/$side.v \
      laypnr -exit -no_init -threads "$threads" "$here/tools/eqcheck/write_netlist.tcl" > "$work/$side.log" 2>&1 \
      || { tail -n 20 "$work/$side.log"; exit 1; }
    path=$work/$side.v
  fi
  tclsh "$here/tools/eqcheck/prepare_netlist.tcl" "$path" "$work/in/$side.v"
done

# Declare the black boxes from the RTL, as the reference of check.sh does
: > "$work/in/boxes.v"
if [[ -n $boxes ]]; then
  lib_words=()
  for lib in $libs; do
    lib_words+=(--lib "$lib")
  done
  box_words=()
  for box in $boxes; do
    box_words+=(--blackbox "$box")
  done
  source_paths=()
  for file in $sources; do
    [[ $file = /* ]] || file=$here/$file
    source_paths+=("$file")
  done
  gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --threads "$threads" \
    -o "$work/rtl.v" "${source_paths[@]}" > "$work/boxes.log" 2>&1 || { tail -n 20 "$work/boxes.log"; exit 1; }
  cp "$work/rtl.v.boxes" "$work/in/boxes.v"
fi

# Write the job: scan stays in, so the chains are compared too
clock_list=$(printf "'%s', " $clocks)
lib_list=$(printf "'%s', " $libs)
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/boxes.v']"
  echo "  - ['in/netlist.v', 'in/boxes.v']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  if (( $(wc -w <<< "$clocks") > 1 )); then
    echo "control_rule: off"
  fi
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
