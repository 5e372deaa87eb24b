#!/bin/bash
# Power-on simulation in four-state logic: from the end of the minimum reset,
# through register accesses and a one-tile job to DONE, no control output of
# tfc_top may be X or Z. RTL_DIR and WORK_DIR may be overridden.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=${RTL_DIR:-$root/rtl}
work_dir=${WORK_DIR:-$root/build/four_state}
bench=$root/tests/four_state/tfc_four_state_tb.sv

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform=$FLOW_HOME/platforms/asap7/verilog
[ -f "$platform/fakeram_256x128.v" ] || fail "no fakeram_256x128 model in $platform"
ls "$rtl_dir"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl_dir"
mkdir -p "$work_dir" || fail "cannot create $work_dir"

# kit cells that the RTL instantiates, with their models taken in place
models=()
for cell in $(grep -ohw '[A-Za-z0-9]*_ASAP7_75t_[RLS]' "$rtl_dir"/*.sv | sort -u); do
  file=$(grep -lw "^module $cell" "$platform"/stdcell/asap7sc7p5t_*.v | head -n 1)
  [ -n "$file" ] || fail "no model for kit cell $cell"
  case " ${models[*]:-} " in
    *" $file "*) ;;
    *) models+=("$file") ;;
  esac
done
# the latch and flop primitives of the sequential cells sit in the buffer file
for file in "$platform"/stdcell/asap7sc7p5t_INVBUF_*.v; do
  case " ${models[*]:-} " in
    *" $file "*) ;;
    *) models+=("$file") ;;
  esac
done

# Icarus does not parse the kit's specify blocks, so they are left out of
# build copies of the models. Their timing checks are the only drivers of the
# delayed_ pin copies that the cell functions read, so each copy is assigned
# from its pin instead. The fakeram model ORs each write into the old word,
# which no SRAM does, so its copy stores the written word.
mkdir -p "$work_dir/models" || fail "cannot create $work_dir/models"
models_used=()
for file in "$platform/fakeram_256x128.v" "${models[@]}"; do
  copy=$work_dir/models/$(basename "$file")
  [ -r "$file" ] || fail "cannot read $file"
  sed -E -e '/^[[:space:]]*specify[[:space:]]*$/,/^[[:space:]]*endspecify/d' \
    -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$file" |
    awk -f "$root/tests/four_state/delayed_nets.awk" > "$copy" ||
    fail "cannot make a functional copy of $file"
  models_used+=("$copy")
done

rm -f "$work_dir/four_state.vvp"
iverilog -g2012 -gno-assertions -s tfc_four_state_tb -o "$work_dir/four_state.vvp" \
  "$bench" "$rtl_dir"/*.sv "${models_used[@]}" \
  > "$work_dir/compile.log" 2>&1 || { cat "$work_dir/compile.log"; fail "iverilog could not compile the design"; }
# iverilog can report errors and still exit 0
if grep -q ': error:' "$work_dir/compile.log" || [ ! -s "$work_dir/four_state.vvp" ]; then
  grep ': error:' "$work_dir/compile.log" | head -n 20
  fail "iverilog could not compile the design"
fi

vvp -n "$work_dir/four_state.vvp" > "$work_dir/sim.log" 2>&1
status=$?
cat "$work_dir/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^FOURSTATE PASS' "$work_dir/sim.log" || fail "see $work_dir/sim.log"
