#!/bin/sh
# Usage: tests/kit_drc.sh GDS OUTPUT_DIRECTORY [TABLE ...]
# Runs the kit's KLayout DRC deck (run_drc.py, the main rules of ihp-sg13g2.drc, without the extra rules and
# without density) on a layout, and fails on any marker. With tables named, only those tables run. The
# number of deck parts run side by side and KLayout's threads in each are pinned (KIT_DRC_PARTS,
# KIT_DRC_THREADS), so that a run repeats. KIT_DRC_EXTRA=1 adds the extra rules (sg13g2_maximal.drc), which
# take over an hour on the whole chip; they run on windows cut out of it (tests/cut_gds.py). The markers of
# each rule are listed in OUTPUT_DIRECTORY/summary.txt.
set -u

gds=$(realpath -m "${1:?usage: tests/kit_drc.sh GDS OUTPUT_DIRECTORY [TABLE ...]}")
out_dir=$(realpath -m "${2:?usage: tests/kit_drc.sh GDS OUTPUT_DIRECTORY [TABLE ...]}")
shift 2
cd "$(dirname "$0")/.."
parts=${KIT_DRC_PARTS:-1}
threads=${KIT_DRC_THREADS:-4}
deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
python=${PYTHON_EXE:-python3}

fail() {
  echo "FAIL: kit_drc $1"
  exit 1
}

[ -f "$gds" ] || fail "no layout at $gds"
[ -f "$deck" ] || fail "no kit deck at $deck"
command -v klayout >/dev/null || fail "klayout is not installed"
rm -rf "$out_dir"
mkdir -p "$out_dir"

extra=--disable_extra_rules
[ "${KIT_DRC_EXTRA:-0}" = 1 ] && extra=""
tables=""
for table in "$@"; do
  tables="$tables --table=$table"
done
start=$(date +%s)
# run_drc.py exits 1 on a marker as on a crash, so its status is kept and the reports are read for both.
"$python" "$deck" --path="$gds" --run_dir="$out_dir" --mp="$parts" \
  --density_thr="$threads" $extra --no_density $tables > "$out_dir/run_drc.log" 2>&1
status=$?
echo "kit_drc: run_drc.py ended with status $status after $(( $(date +%s) - start )) s ($out_dir/run_drc.log)"
"$python" tests/kit_drc_report.py "$out_dir" "$status" "$@"
