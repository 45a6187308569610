#!/bin/sh
# Usage: tests/kit_drc_windows.sh GDS OUTPUT_DIRECTORY
# The kit's main and extra DRC rules (tests/kit_drc.sh with KIT_DRC_EXTRA=1) on windows cut out of the filled GDS
# along the outlines of every SRAM macro and of one pad cell on each side (tests/cut_gds.py), where the fill
# meets cells whose insides it does not read. Each window is judged inside its bounds, the cut reaching 20 um
# beyond them, and a marker wholly within the kit cell's outline is left out. The windows run KIT_DRC_JOBS at a time,
# one thread each. Fails if any window has a marker or did not run.
set -u

gds=$(realpath -m "${1:?usage: tests/kit_drc_windows.sh GDS OUTPUT_DIRECTORY}")
out_dir=$(realpath -m "${2:?usage: tests/kit_drc_windows.sh GDS OUTPUT_DIRECTORY}")
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
jobs=${KIT_DRC_JOBS:-4}

[ -f "$gds" ] || { echo "FAIL: kit_drc_windows no layout at $gds"; exit 1; }
rm -rf "$out_dir"
mkdir -p "$out_dir/cuts"
"$python" tests/cut_gds.py "$gds" "$out_dir/cuts" > "$out_dir/cut.log" 2>&1 || {
  cat "$out_dir/cut.log"; echo "FAIL: kit_drc_windows the cut failed"; exit 1; }
[ -s "$out_dir/cuts/windows.txt" ] || { echo "FAIL: kit_drc_windows no window was cut"; exit 1; }

# Each window in the background, at most $jobs at once; its verdict line goes to NAME.out.
running=0
while read -r name window inside; do
  ( KIT_DRC_EXTRA=1 KIT_DRC_WINDOW=$window KIT_DRC_EXCLUDE=$inside KIT_DRC_PARTS=1 KIT_DRC_THREADS=1 \
      sh tests/kit_drc.sh "$out_dir/cuts/$name.gds" "$out_dir/$name" > "$out_dir/$name.out" 2>&1 ) &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait
    running=0
  fi
done < "$out_dir/cuts/windows.txt"
wait

status=0
count=0
while read -r name window inside; do
  count=$((count + 1))
  verdict=$(grep -E "^(PASS|FAIL): kit_drc" "$out_dir/$name.out" | tail -n 1)
  [ -n "$verdict" ] || verdict="FAIL: kit_drc no verdict ($out_dir/$name.out)"
  echo "$name ($window um): $verdict"
  case "$verdict" in
    PASS*) ;;
    *) status=1 ;;
  esac
done < "$out_dir/cuts/windows.txt"
if [ "$status" = 0 ]; then
  echo "PASS: kit_drc_windows $count windows, main and extra rules, no marker"
else
  echo "FAIL: kit_drc_windows at least one of $count windows"
fi
exit $status
