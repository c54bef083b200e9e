top-route-13
============

The ninth full pass of the top, the first on the RTL of commit 91d441f,
which holds both repairs of record bench-rtl12 (the STORE drop held through
an AXI reset, and the slice's read queue). The flow is that of top-route-12
(commit 9068329 through the detailed route, and the threshold-voltage ECO of
5a41261), unchanged. The slices are those of slice-route-3.

The run is ``make gds-top NUM_CORES=8 ROUTE_CORES=12`` in a worktree at that
RTL, on CPUs 4 to 11 and the detailed route on CPUs 0 to 11. Synthesis ran
ahead of the slice (``make synth-top``, 471 s), and the rest of the flow
starts when the slice's hand-off views exist, since the top's synthesis
report, floorplan and every later stage read them.

When this record was written only the synthesis had run, and the slice's
ECO route was running again after its stop (record slice-route-3), so this
pass has no layout figure yet.
