# Cherrystone-ROP

Cherrystone-ROP is the programmable blend and tile-buffer unit of one shader
core of a mobile GPU. It holds a 32x32 tile at 4x MSAA in 32 two-port SRAMs,
orders the fragments that touch each pixel, blends them in RGBA16F, RGBA8 or
RGB10A2 or hands the destination color back to the shader, and at the end of a
tile resolves the samples and writes the tile toward L2. The top level `rop`
holds eight copies of the hardened partition `rop_slice`. The kit is ASAP7 and
the core clock runs at 1.1 GHz at SS, 0.63 V, 100 C.

![placed top](runs/top_place.png)

The picture is the placed top of run top-place-5: two rows of four slices, the
south band with the port logic, the crossbars, resolve and writeback, and the
thin north strip.

## Status

The slice `rop_slice` is signed off: the full run of the `signoff` command on
it ended in SIGNOFF PASS (run slice-route-2, RTL of commit 83cea82, flow of
commit d89d428, record in `runs/signoff.csv` since commit 6c1554d). The top
`rop` is not signed off. It is placed and stitched, its clock tree and global
route have been diagnosed on trial runs (top-probe-1), and it has not been
routed. RTL freeze has not been declared.

The figures below come from slice-route-2, from top-place-6 (RTL of 34e313b,
flow of b80996c), from top-probe-1 (trial trees and global routes on the
database of top-place-6), from the sign-off run of slice-route-2 for the bench
and coverage, and from the run mutants-3 (`--only lock,design,bench,mutants` on
the RTL and testbench of b641120) for the top's mutants.
[runs/README.rst](runs/README.rst) lists every run.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock at SS, slice | 909 ps | setup +6.5 ps, hold +5.6 ps (FF), port skew 19.1 ps, clock slew 54.0 ps | slice-route-2 sign-off |
| core clock at SS, top | 909 ps | WNS -1.4 ps after placement (ideal clock); -279.4 ps after the tree, before repair (open) | top-place-6, top-probe-1 |
| setup and hold uncertainty | 27 ps, 8 ps | in both levels' SDC | constraints/ |
| shader, writeback, AXI4-Lite port budgets | 360, 450, 900 ps | in the SDC; sign-off sdc and constrained pass at the slice | slice-route-2 |
| SLVT share | at most 35% | slice 30.1%, top 19.8% | slice-place-4, top-place-6 |
| slice utilization | 54% | 48.6% placed, 54.3% with the planned 15% growth, 54% routed | slice-place-4, slice-route-2 |
| channels between slices | at most 12 um | 9.966 to 10.030 um | own floorplan check on the top placed at commit 81ac9e3 |
| slice DRC and LVS | no class beyond a stock block's | DRC and LVS pass | slice-route-2 sign-off |
| static IR drop | 3% (1% slice, 2% top) | slice 0.31% (VSS), 0.25% (VDD); top not run | slice-route-2 sign-off |
| top global route | no overflow | 1,309 after three passes (open); 2,160 signal nets across the midline; band 58.6 um | top-probe-1 |
| routing layers | slice M1-M6, top M1-M7 | in the flow settings | own floorplan check |
| sustained blend rate | at least 7.0 samples per cycle | 7.12 | bench `test=workload`, slice-route-2 |
| programmable-blend loop | at most 15 cycles | worst measured 12 | bench `test=loop`, slice-route-2 |
| coverage | 90% of lines and branches | 99.7% lines, 99.7% branches | slice-route-2 sign-off |
| slice size | 54,000 cells planned, 1.5x ceiling | 58,789 cells, buffers and ties aside | slice-route-2 sign-off |
| top size | 32,000 cells planned, 1.5x ceiling (48,000) | 55,895 logic cells (open) | top-place-6 synthesis |
| mutants, top | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | mutants-3 |
| mutants, slice | as at the top | 26 of 30, 16 of 20 | slice-route-2 sign-off |

Open items, each with its cause, stand in [signoff/pending](signoff/pending)
and in the run records. The largest are the top's size, which stays over its
ceiling after three reductions (the aligned resolve sum, the bottom row fed
straight from the band and one shared tile-state stage), the top's timing after
its clock tree, where clock-gate enables fed across the band miss by up to
279 ps before repair, and the top's routing and sign-off.

Mutants that the bars allow but no test catches yet: at the top, number 92 of
mutants-3 (the slice's request-buffer count left out of the core reset; a reset
of the minimum length appears to drain that buffer before it ends, which has
been reasoned from the RTL and not proved); at the slice, numbers 101 and 102
in control logic of slice-route-2 (a FETCH released by a retirement that
misses its direct first read loses its first-beat mark; the specification
gives no bound for the cases that reach it). Of the other slice survivors,
9, 10, 30 and 99 are caught by the tests of commit 1c3227c, each seen failing
on the mutated build of slice-route-2; 100 is argued equivalent (the reset
value of an entry's urgent bit is overwritten when the entry is allocated),
and 8 (the resolve data left out of reset) changes only the slice's resolve
data pin while its valid is low, which no output of `rop` shows. Neither
argument is a proof. The mutant check has not been rerun with the new tests. The top's drop figure, once
measured, is a lower bound, because the grid is fed over the whole of its M9
straps.

The own checks give, on the routed slice of slice-route-1 (the same RTL and
placement): flat timing passes in every mode and corner (func SS setup
+6.5 ps, FF hold +2.2 ps), and the scan shift passes through its four chains
of 2,314 and 2,315 flops in 4,694 cycles. On the current RTL the X check
fails (AXI B and R outputs unknown for three cycles after both resets), the
top's 32 slice chains are not connected to its scan pins, and the top's flat
timing has not run on a routed top. All three are listed in `signoff/pending`.
These checks need Icarus Verilog and OpenSTA (`sta`).

At the top, the flat timing first joins the top's SPEF and the slice's SPEF of
each corner with `scripts/join_spef.py`, so that every net across a slice pin
is one network with the leaf pins of both sides. The slice's nets on no port
are read once per slice instance, as before. On a stitched and unrouted trial
of the top, with estimated parasitics and no clock tree at the top, the join
took 10 s and 160 MB, and no loaded driver was left unannotated or partly
annotated (2,682 partly annotated without the join). The wire at the request
valid pin of slice 0 then took 66 ps in the path, where it took none before.
A session on that trial did not fit in 12 GB with clock reconvergence
pessimism removal on, and took 6 minutes and 4.6 GB with it off. Every slice
flop of the trial now sees the top's untreed clock (44 ns of latency, against
0.4 ns without the join), which we take to be the cause, though it has not been
shown.

Known weaknesses of the flow: the top's tree, global-route and ECO stages
(`flow/rop/clock_tree.tcl`, `global_route.tcl`, `eco.tcl`) repeat much of the
slice's stages in `flow/stages/` as copies, kept apart so that the signed-off
slice's stage scripts stay those it was run with and its stages stay up to
date.

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Python 3, the ASAP7 kit
as installed with the flow, rumur for the protocol models, and the machine's
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | the SRAM's generator, LEF, Liberty (estimates) and behavioural model |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the Murphi models |
| `tests/cases/` | cases written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks of targets that signoff does not measure |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs, side by side, the function checks (`signoff run --only
lock,design,bench,mutants` at the top and `--only lock,design,bench` at the
slice), and the slice from synthesis through a placement without repair with
the supply, floorplan and SLVT checks, the top's synthesis, and `signoff run
--early` on the placed slice and the synthesized top. From an empty build
folder and an empty HOME it took 18 minutes 21 seconds on five pinned cores
while other runs shared the machine (commit dd6b383), most of it the mutant
check, which caught 29 of 30 and 19 of 20 there with the testbench of
1c3227c.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each level,
and then the project's own checks (`make own-checks`). Every part runs even
when an earlier one fails, and any failure fails the target. It has not yet
been run to its end, because the top has not been routed.

The project's own checks, each seen to fail once on a bad input:

| target | checks | bad input seen failing |
| --- | --- | --- |
| `check-floorplan-slice`, `check-floorplan-top` | utilization, keep-outs, pin sides, macro orientation, slice rows, channel widths, outline, scan flops and chains, routing layers, and the south pin order against `doc/interface.rst` | faults in `signoff/rop_slice.toml`; a routing range ending on M5 or set inside another command, and a closed-layer range without its zero adjustment |
| `check-slvt-slice`, `check-slvt-top` | SLVT share of each level, at most 35% | fault `slvt_everywhere.tcl` |
| `check-supply-slice`, `check-supply-top` | every instance on VDD and VSS | fault `cut_supply.tcl` |
| `check-loop-bound` | the worst programmable-blend loop in the bench logs, at most 15 cycles | `tests/cases/checks/loop_over_bound.log` |
| `flat-timing` (`LEVEL=rop_slice` or `rop`) | OpenSTA on the final netlists with each SPEF, one session per mode and corner: link, annotation (no partly annotated driver, no read_spef warning), unconstrained endpoints, setup and hold; at the top on the SPEF joined across the slice pins | a missing SPEF, an unknown cell, a SPEF short of nets, RVT flops, an unclocked flop, a slice SPEF without a port's net, a SPEF of another design |
| `join-spef-case` | the join and the annotation on the small two-level case in `tests/cases/checks/join_spef` | a slice SPEF without a port's net, a SPEF of another design, a top pin on no slice port, a top SPEF without a boundary net, the SPEF read without the join |
| `scan-shift` | every chain traced from scan_in to scan_out in the final netlist, then shifted in Icarus (four-state) | an SI tied low, an SE tied low |
| `x-check` | Icarus run of the RTL in which no control output of `rop` is unknown after both resets at their minimum length, or after each alone | a writeback FIFO without its reset |

Other targets: `make place-slice`, `make place-top` (with every stage before
them), `make signoff-slice` (the slice through stitching, the tree, routing, the
ECO stage, GDS and hand-off views, then `signoff run` on it), `make gds-top`
and `make signoff-top` (the same for the top, which reads the slice's hand-off
views), `make model` (the Murphi models, outside CI, about 2 minutes) and `make
cases` (regenerates `tests/cases/`). Every stage is redone when the content of
its inputs changes. `build/` holds all results and is not part of the
repository. Runs use eight threads pinned with `taskset`; the thread count is
fixed so that runs repeat exactly.
