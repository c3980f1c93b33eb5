#!/bin/bash
# Study script of run r31: compare two build folders stage by stage
# usage: runs/tools/compare_builds.sh BUILD_A BUILD_B (each holding vdcm_decoder/)
set -u
a=$1/vdcm_decoder
b=$2/vdcm_decoder
status=0
for file in synth.v 2_floorplan.odb 2_pdn.odb 3_place.odb 4_1_tree.odb 4_cts.odb 5_1_grt.odb 5_route.odb \
    5_2_eco.odb 5_3_skew.odb 5_4_hold.odb 5_5_skew.odb 5_6_hold_vt.odb 6_final.odb 6_final.def 6_final.v; do
  if [ ! -r "$a/$file" ] || [ ! -r "$b/$file" ]; then
    echo "compare: $file missing"; status=1
  elif cmp -s "$a/$file" "$b/$file"; then
    echo "compare: $file same bytes"
  else
    echo "compare: $file DIFFERS"; status=1
  fi
done
if [ ! -r "$a/6_final.spef" ] || [ ! -r "$b/6_final.spef" ]; then
  echo "compare: 6_final.spef missing"; status=1
elif diff <(grep -v '^\*DATE' "$a/6_final.spef") <(grep -v '^\*DATE' "$b/6_final.spef") > /dev/null 2>&1; then
  echo "compare: 6_final.spef same apart from its date line"
else
  echo "compare: 6_final.spef DIFFERS"; status=1
fi
python3 - "$a/6_final.gds" "$b/6_final.gds" <<'PY' || status=1
import sys
import klayout.db as db
first, second = db.Layout(), db.Layout()
first.read(sys.argv[1])
second.read(sys.argv[2])
same = db.LayoutDiff().compare(first, second, db.LayoutDiff.Verbose * 0)
print("compare: 6_final.gds " + ("same geometry" if same else "GEOMETRY DIFFERS"))
sys.exit(0 if same else 1)
PY
exit $status
