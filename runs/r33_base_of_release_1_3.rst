r33: release 1.2's layout built as the base of release 1.3
===========================================================

Release 1.3 is a functional ECO on release 1.2's routed layout, and rtl/
now holds release 1.3's RTL, so a flow run from rtl/ would synthesize, place
and route a new layout. r33 is ``make base`` (flow/base.mk) in a fresh clone
at commit 9a4934a with an empty build folder. The target extracts release
1.2's release commit, 9868b8a, into build/base/tree with ``git archive`` and
runs that commit's ``make finish`` there in a clean environment, so none of
the checkout's settings reach it. It took 2 h 33 min at 8 threads (14 in
detailed routing), beside the ECO's development runs on the same 15 cores.

``runs/tools/compare_builds.sh`` compared the base with r32 stage by stage::

   compare: synth.v same bytes
   compare: 2_floorplan.odb same bytes
   compare: 2_pdn.odb same bytes
   compare: 3_place.odb same bytes
   compare: 4_1_tree.odb same bytes
   compare: 4_cts.odb same bytes
   compare: 5_1_grt.odb same bytes
   compare: 5_route.odb same bytes
   compare: 5_2_eco.odb same bytes
   compare: 5_3_skew.odb same bytes
   compare: 5_4_hold.odb same bytes
   compare: 5_5_skew.odb same bytes
   compare: 5_6_hold_vt.odb same bytes
   compare: 6_final.odb same bytes
   compare: 6_final.def same bytes
   compare: 6_final.v same bytes
   compare: 6_final.spef same apart from its date line
   compare: 6_final.gds same geometry

The base is therefore r32's signed-off layout, and r32's sign-off figures
hold for it. The sign-off was not run on the base itself. The base's own
timing ECO and hold round each stopped once on DRT-1231, on the scan enable
pins of slice[0].decoder.lines.window_low_inverted[216]_reg and
slice[1].decoder.above_pixels[477]_reg, as r32's did, and each second
attempt, which clears the nets of that pin's instance, routed clean.

The script had reported a SPEF that neither folder held as the same apart
from its date line, because it compared the empty outputs of two failed
reads. It now fails on a missing SPEF, and it did on an empty folder.
