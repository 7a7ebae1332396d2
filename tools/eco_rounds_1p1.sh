#!/bin/bash
# Release 1.1's timing ECO rounds on the routed top, called by chip-eco-1p1
# in chip_1p1.mk with its settings in the environment. It starts from the
# layout in build/ddt_chip/$ECO_START (the release's final one) and leaves
# that folder as it is. Each round has sign-off extract the layout it starts
# from, times every mode and corner on that extraction with the mode's own
# SDC (ECO_SDC_<mode>), follows the repeater trees above the pins short of
# hold, plans, and applies the plan; a round that finds nothing short of the
# target ends the ECO, and its layout is copied to ECO_FINAL with the list
# of cells added, filler cells replaced and nets routed again.
set -uo pipefail
eco=$PROJECT_ROOT/build/ddt_chip/$ECO_STAGE
rm -rf "$eco" "$ECO_FINAL"
mkdir -p "$eco"
stage=$ECO_START

for round in $(seq 1 "$ECO_ROUNDS"); do
  work=$eco/round$round
  mkdir -p "$work/probes"

  # EXTRACTION
  # The slack check fails while paths are short, so its verdict is not read
  # here; its extraction is.
  signoff run "$ECO_SIGNOFF" -D stage="$stage" ${ECO_SIGNOFF_DEFINES:-} --only slack --out "$work/signoff" \
    > "$work/signoff.log" 2>&1
  for corner in $ECO_CORNERS; do
    spef=$work/signoff/parasitics/$(eval echo \$ECO_SPEF_$corner).spef
    test -s "$spef" || { tail -20 "$work/signoff.log"; echo "round $round: no extraction $spef"; exit 1; }
  done
  grep -E '^(PASS|FAIL) +slack|^ +fail' "$work/signoff.log"

  # PROBES
  db=$PROJECT_ROOT/build/ddt_chip/$stage/ddt_chip.odb
  session() {
    local script=$1 mode=$2 corner=$3 out=$4
    ECO_CORNER=$corner ECO_MODE=$mode ECO_LIBS="$(eval echo \$ECO_LIBS_$corner)" ECO_DB_IN=$db \
      ECO_SDC=$(eval echo \$ECO_SDC_$mode) ECO_SPEF=$work/signoff/parasitics/$(eval echo \$ECO_SPEF_$corner).spef \
      ECO_TARGET=$ECO_TARGET ECO_SHORT=$work/short.txt ECO_OUT=$out.tsv \
      $LAYPNR -threads 1 -exit -no_init "$PROJECT_ROOT/flow/ddt_chip/$script" > "$out.log" 2>&1 \
      || { tail -20 "$out.log"; return 1; }
  }
  sessions() {
    local script=$1 folder=$2 jobs=() failed=0
    for mode in $ECO_MODES; do
      for corner in $ECO_CORNERS; do
        session "$script" "$mode" "$corner" "$folder/${mode}_$corner" &
        jobs+=($!)
        if [ ${#jobs[@]} -ge "$THREADS" ]; then
          wait "${jobs[0]}" || failed=1
          jobs=("${jobs[@]:1}")
        fi
      done
    done
    for job in "${jobs[@]}"; do
      wait "$job" || failed=1
    done
    return $failed
  }
  sessions eco_probe.tcl "$work/probes" || exit 1
  probes=$(ls "$work"/probes/*.tsv)
  awk -F'\t' '$1 == "hold" { print $2 }' $probes | sort -u > "$work/short.txt"

  # BRANCH HEADS ABOVE HOLD MISSES
  # The trees are the same in every session, so one lists them; each
  # session then measures the heads that the plan names.
  heads=""
  if [ -s "$work/short.txt" ]; then
    set -- $ECO_MODES
    mode=$1
    set -- $ECO_CORNERS
    session eco_tree_1p1.tcl "$mode" "$1" "$work/tree" || exit 1
    python3 "$PROJECT_ROOT/flow/ddt_chip/eco_plan_1p1.py" groups --tree "$work/tree.tsv" --out "$work/groups.tsv" \
      --probes $probes || exit 1
    mkdir -p "$work/heads"
    export ECO_GROUPS=$work/groups.tsv
    sessions eco_tree_1p1.tcl "$work/heads" || exit 1
    unset ECO_GROUPS
    heads="--groups $work/groups.tsv --measures $(ls "$work"/heads/*.tsv | tr '\n' ' ')"
  fi

  # PLAN
  python3 "$PROJECT_ROOT/flow/ddt_chip/eco_plan_1p1.py" plan --target "$ECO_TARGET" --out "$work/plan.tsv" \
    --probes $probes $heads
  planned=$?
  test $planned -le 1 || exit 1
  if [ ! -s "$work/plan.tsv" ]; then
    if [ $planned -ne 0 ]; then
      echo "round $round: misses that no change resolves"
      exit 1
    fi
    echo "round $round: nothing short of $ECO_TARGET ns; the layout of $stage is final"
    mkdir -p "$ECO_FINAL"
    for view in def v odb; do
      cp "$PROJECT_ROOT/build/ddt_chip/$stage/ddt_chip.$view" "$ECO_FINAL/"
    done
    cat /dev/null $(ls "$eco"/round*/changes.tsv 2>/dev/null) > "$ECO_FINAL/eco_changes.tsv"
    exit 0
  fi

  # APPLY
  mkdir -p "$work/layout"
  ECO_LIBS="$ECO_LIBS_slow" ECO_DB_IN=$db ECO_PLAN=$work/plan.tsv ECO_NAME=${ECO_NAME}_r$round \
    ECO_DRC_REPORT=$work/eco_drc.rpt ECO_ANTENNA_REPORT=$work/eco_antenna.rpt ECO_CHANGES=$work/changes.tsv \
    ECO_DB_OUT=$work/layout/ddt_chip.odb ECO_DEF_OUT=$work/layout/ddt_chip.def ECO_VERILOG_OUT=$work/layout/ddt_chip.v \
    $LAYPNR -threads "$THREADS" -exit -no_init "$PROJECT_ROOT/flow/ddt_chip/eco_apply_1p1.tcl" > "$work/apply.log" 2>&1 \
    || { tail -20 "$work/apply.log"; exit 1; }
  test -f "$work/eco_drc.rpt" && test ! -s "$work/eco_drc.rpt" \
    || { echo "round $round: router DRC violations after the ECO, $work/eco_drc.rpt"; exit 1; }
  grep -q 'ANT-0002\] Found 0 net violations' "$work/apply.log" \
    || { echo "round $round: antenna violations after the ECO, $work/eco_antenna.rpt"; exit 1; }
  grep -E '^(swap|insert) |FLW-0968' "$work/apply.log"
  stage=$ECO_STAGE/round$round/layout
done
echo "still short of $ECO_TARGET ns after $ECO_ROUNDS rounds"
exit 1
