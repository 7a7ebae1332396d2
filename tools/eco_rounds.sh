#!/bin/bash
# Timing ECO rounds on the routed top, called by chip-eco in chip.mk with its
# settings in the environment. Each round has sign-off extract the layout it
# starts from, times every mode and corner on that extraction, plans, and
# applies the plan; a round that finds nothing short of the target ends the
# ECO, and its layout becomes the final one. Stages are folders below
# ECO_BUILD (build/ddt_chip unless named), and ECO_SIGNOFF's [files] def must
# follow its variable stage there.
set -uo pipefail
eco=$ECO_FOLDER
top=${ECO_BUILD:-$PROJECT_ROOT/build/ddt_chip}
configuration=${ECO_SIGNOFF:-$PROJECT_ROOT/signoff/ddt_chip.toml}
rm -rf "$eco"
mkdir -p "$eco"
stage=preeco

for round in $(seq 1 "$ECO_ROUNDS"); do
  work=$eco/round$round
  mkdir -p "$work/probes"

  # EXTRACTION
  # The slack check fails while paths are short, so its verdict is not read
  # here; its extraction is.
  signoff run "$configuration" -D stage="$stage" --only slack --out "$work/signoff" > "$work/signoff.log" 2>&1
  for corner in $ECO_CORNERS; do
    spef=$work/signoff/parasitics/$(eval echo \$ECO_SPEF_$corner).spef
    test -s "$spef" || { tail -20 "$work/signoff.log"; echo "round $round: no extraction $spef"; exit 1; }
  done
  grep -E '^(PASS|FAIL) +slack|^ +fail' "$work/signoff.log"

  # PROBES
  db=$top/$stage/ddt_chip.odb
  probes=""
  for mode in $ECO_MODES; do
    for corner in $ECO_CORNERS; do
      ECO_CORNER=$corner ECO_MODE=$mode ECO_LIBS="$(eval echo \$ECO_LIBS_$corner)" ECO_DB_IN=$db \
        ECO_SDC=$(eval echo \${ECO_SDC_$mode:-$PROJECT_ROOT/constraints/ddt_chip_$mode.sdc}) \
        ECO_SPEF=$work/signoff/parasitics/$(eval echo \$ECO_SPEF_$corner).spef ECO_TARGET=$ECO_TARGET \
        ECO_OUT=$work/probes/${mode}_$corner.tsv \
        $LAYPNR -threads "$THREADS" -exit -no_init "$PROJECT_ROOT/flow/ddt_chip/eco_probe.tcl" \
        > "$work/probes/${mode}_$corner.log" 2>&1 \
        || { tail -20 "$work/probes/${mode}_$corner.log"; exit 1; }
      probes="$probes $work/probes/${mode}_$corner.tsv"
    done
  done

  # PLAN
  python3 "$PROJECT_ROOT/flow/ddt_chip/eco_plan.py" --target "$ECO_TARGET" --out "$work/plan.tsv" $probes
  planned=$?
  test $planned -le 1 || exit 1
  if [ ! -s "$work/plan.tsv" ]; then
    if [ $planned -ne 0 ]; then
      echo "round $round: misses that no change resolves"
      exit 1
    fi
    echo "round $round: nothing short of $ECO_TARGET ns; the layout of $stage is final"
    mkdir -p "$top/final"
    for view in def v odb; do
      cp "$top/$stage/ddt_chip.$view" "$top/final/"
    done
    exit 0
  fi

  # APPLY
  mkdir -p "$work/layout"
  ECO_LIBS="$ECO_LIBS_slow" ECO_DB_IN=$db ECO_PLAN=$work/plan.tsv ECO_DRC_REPORT=$work/eco_drc.rpt \
    ECO_DB_OUT=$work/layout/ddt_chip.odb ECO_DEF_OUT=$work/layout/ddt_chip.def ECO_VERILOG_OUT=$work/layout/ddt_chip.v \
    $LAYPNR -threads "$THREADS" -exit -no_init "$PROJECT_ROOT/flow/ddt_chip/eco_apply.tcl" > "$work/apply.log" 2>&1 \
    || { tail -20 "$work/apply.log"; exit 1; }
  test -f "$work/eco_drc.rpt" && test ! -s "$work/eco_drc.rpt" \
    || { echo "round $round: router DRC violations after the ECO, $work/eco_drc.rpt"; exit 1; }
  grep -E '^(swap|insert) ' "$work/apply.log"
  stage=${work#$top/}/layout
done
echo "still short of $ECO_TARGET ns after $ECO_ROUNDS rounds"
exit 1
