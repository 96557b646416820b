#!/bin/bash
# eqcheck of a netlist against gatesyn's reference of the RTL; options as in tools.mk
set -euo pipefail

threads=4
stages=""
remove=""
blackbox=""
constants=()
reset=""
reset_cycles=4
while [ $# -gt 0 ]; do
  case "$1" in
    -top) top=$2 ;;
    -netlist) netlist=$2 ;;
    -out) out=$2 ;;
    -rtl) rtl=$2 ;;
    -stages) stages=$2 ;;
    -blackbox) blackbox=$2 ;;
    -remove) remove=$2 ;;
    -constant) constants+=("$2") ;;
    -reset) reset=$2 ;;
    -reset_cycles) reset_cycles=$2 ;;
    -threads) threads=$2 ;;
    *) echo "eqcheck.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
for macro in fakeram_256x128 fakeram7_128x64 fakeregfile_128x64; do
  libs+=("$platform/lib/NLDM/$macro.lib")
done

# eqcheck refuses paths through symbolic links and inputs in its own folder, so the job runs
# in the real path of the output folder with its inputs one folder below.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference of the RTL, without the removed ports
# The scan outputs are tied low in the RTL and driven by the chains in the layout.
ref_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
for port in $remove; do ref_args+=(--remove-port "$port"); done
[ -n "$blackbox" ] && ref_args+=(--blackbox "$blackbox")
gatesyn ref "${ref_args[@]}" $rtl > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist, with the removed ports turned into inner wires
python3 - "$netlist" "$work/in/net.v" "$remove" <<'EOF'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3].split()
text = open(source).read()
for port in removed:
    text = re.sub(r'\boutput(\s+\[[^\]]*\])?\s+' + port + r'\s*;', r'wire\1 ' + port + ';', text)
    text = re.sub(r'(module\s+\w+\s*\([^;]*?)\b' + port + r'\b\s*,?', r'\1', text, count=1)
    text = re.sub(r',(\s*)\)\s*;', r'\1);', text, count=1)
open(target, 'w').write(text)
EOF

if [ -n "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case), the netlist may
# take any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  first=1
  for lib in "${libs[@]}"; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  [ -n "$stages" ] && echo "hints: ['in/stages']"
  if [ ${#constants[@]} -gt 0 ]; then
    printf "constants: {"
    first=1
    for constant in "${constants[@]}"; do
      [ $first = 1 ] || printf ", "
      printf "%s: %s" "${constant%%=*}" "${constant#*=}"
      first=0
    done
    echo "}"
  fi
  if [ -n "$reset" ]; then
    echo "reset: {${reset%%=*}: ${reset#*=}}"
    echo "reset_cycles: $reset_cycles"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
# Only exit 0 is a proof; 2 can hide a real difference.
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "eqcheck.sh: $top is not proved equal to its RTL (exit $status)" >&2
  exit 1
fi
echo "eqcheck.sh: $top proved equal to its RTL"
