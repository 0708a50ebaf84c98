#!/usr/bin/env bash
# Survivors of the release 1.4 mutant draw, each caught by the bench: check_bench_mutants.sh [PATCH..]
set -euo pipefail

cd "$(dirname "$0")/.."
: "${PDK_ROOT:?PDK_ROOT must name the kit folder}"
BUILD=${BUILD:-build}
SIM_THREADS=${SIM_THREADS:-4}

# The merge and reset runs, or with MUTANT_RUNS=all every run of design.json
if [ "${MUTANT_RUNS:-}" = all ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  runs=("+test=contents +seed=3" "+test=reset_core +seed=7")
fi
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(tests/cases/bench_mutants/mutant_*.patch)
fi

# Release 1.4 RTL, as sim-1.4 takes it
make --no-print-directory -s BUILD="$BUILD" rtl-1.4
work=$(realpath -m "$BUILD/bench_mutants")
mkdir -p "$work"
models=(tb/cell_models.sv
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# Built as in check_pileup_mutants.sh, with both rules of release 1.4
opt=${MUTANT_OPT:--O0}

# build_bench FOLDER RTL_DIR
build_bench() {
  local folder=$1 rtl=$2 base=$work/base/obj
  local sources=("$rtl/isolation_pkg.sv")
  for file in "$rtl"/*.sv; do
    [ "$(basename "$file")" = isolation_pkg.sv ] || sources+=("$file")
  done
  if [ "$folder" != "$work/base" ] && [ -x "$base/Visolation_engine_tb" ]; then
    rm -rf "$folder/obj"
    cp -a "$base" "$folder/obj"
  fi
  verilator --cc --exe --main --timing -Wno-fatal -j "$SIM_THREADS" -DFUNCTIONAL -DPILEUP_ROUNDING -DSATURATED_SEED \
    --x-initial unique --x-assign unique --output-groups "$SIM_THREADS" --output-split-cfuncs 1000 \
    -Mdir "$folder/obj" --top-module isolation_engine_tb "${models[@]}" "${sources[@]}" \
    model/isolation_model.sv tb/isolation_engine_tb.sv > "$folder/build.log" 2>&1 || return 1
  if [ "$folder" != "$work/base" ]; then
    for file in "$folder"/obj/*; do
      kept=$base/$(basename "$file")
      if [ -f "$kept" ] && cmp -s "$file" "$kept"; then
        touch -r "$kept" "$file"
      fi
    done
  fi
  make -C "$folder/obj" -f Visolation_engine_tb.mk -j "$SIM_THREADS" \
    OPT_FAST="$opt" OPT_GLOBAL="$opt" OBJCACHE= >> "$folder/build.log" 2>&1
}

# A run passes when its last line, before the simulator's own closing
# lines, is BENCH PASS. Returns the runs that failed.
# run_bench FOLDER
run_bench() {
  local folder=$1 failed="" run name log
  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$folder/$name.log
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/Visolation_engine_tb" $run +period_ns=6.25 > "$log" 2>&1 || true
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$log"; then
      failed="$failed $name"
    fi
  done
  echo "$failed"
}

# The unmutated RTL must pass. Its objects are kept for the next call,
# unless they were compiled at another level.
started=$(date +%s)
mkdir -p "$work/base"
if [ "$(cat "$work/base/opt" 2>/dev/null)" != "$opt" ]; then
  rm -rf "$work/base/obj"
  echo "$opt" > "$work/base/opt"
fi
start=$(date +%s)
if ! build_bench "$work/base" "$BUILD/r14/rtl"; then
  echo "FAIL  unmutated RTL: build failed, see $work/base/build.log"
  exit 1
fi
failed=$(run_bench "$work/base")
echo "base  unmutated RTL: built in $(( $(date +%s) - start )) s, ${failed:-all runs pass}"
if [ -n "$failed" ]; then
  echo "FAIL  the unmutated RTL fails$failed, so no mutant can be judged"
  exit 1
fi

status=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$BUILD/r14/rtl" "$folder/rtl"
  if ! patch -s -p1 -d "$folder" < "$patch" > "$folder/patch.log" 2>&1; then
    echo "FAIL      $name: patch does not apply, see $folder/patch.log"
    status=1
    continue
  fi
  start=$(date +%s)
  if ! build_bench "$folder" "$folder/rtl"; then
    echo "FAIL      $name: build failed, see $folder/build.log"
    status=1
    continue
  fi
  seconds=$(( $(date +%s) - start ))
  failed=$(run_bench "$folder")
  if [ -n "$failed" ]; then
    echo "caught    $name: fails$failed (built in $seconds s)"
  else
    echo "SURVIVED  $name: every run passes (built in $seconds s)"
    status=1
  fi
  rm -rf "$folder/obj"
done
echo "took $(( $(date +%s) - started )) s"
exit $status
