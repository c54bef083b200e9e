top-route-11
============

The top's seventh full pass, the first on the repaired RTL (commit 38686ad,
record bench-rtl10), with the flow of commit 9068329 unchanged. The build
folder began empty, so the slice was built again from its committed RTL and
flow before the top, at the same eight threads as slice-route-2. The pass
had finished the top's tree stage and was in its clock tree stage at the
stop, which ends every run.

The slice built again
---------------------

The slice's extracted timing ahead of its ECO and its final timing match
slice-route-2's to the tenth of a picosecond::

    worst slack max -16.6
    tns max -53.5
    worst slack min -5.0
    tns min -45.8
    ...
    worst slack max 6.5          (final stage)

The stage times show that this machine is slower than the one of
slice-route-2, by about 1.8 times in the detailed routes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - slice-route-2 (s)
     - this run (s)
   * - global route
     - 219
     - 887
   * - detailed route
     - 4,600
     - 8,177
   * - ECO route
     - 1,541
     - 3,913

The slice's GDS and hand-off views were written again from that database.

The top up to the tree
----------------------

Synthesis of the repaired RTL gives 58,751 logic cells and 21,855 flops,
against 55,479 and 21,847 on the RTL of cc6bc06 (top-route-6). The cells were
not counted by module, but most of the 3,272 are taken to be the resolve's
new select, which takes a pixel's fourth sample from the channel register in
the cycle in which it arrives. The RTL writes that 2:1 choice inside the loop
over the three pixel slots of each slice's buffer, so synthesis can build it
once per slot, 24 multiplexers of 64 bits, where one per slice would do.

The placement (1,199 s) ends with these estimates, at ideal clocks::

    worst slack max -1.3
    tns max -2.4
    worst slack min -15.9

against -1.4 ps of setup and -51.1 ps of hold on top-place-6. The worst
setup endpoints lie inside the resolve's averaging units, from a stage
register to the next (u_resolve_odd, g_channel[2].floating to
partial_carry[6], -1.28 ps), which is logic that the repairs did not
change. The new paths from the resolve channel's receive registers into the
resolve were timed on their own on the placed database (own session on
place.odb with placement parasitics)::

    u_resolve/in_flight[3]$_SDFF_PN0_/D            9.41 (MET)
    u_resolve/g_buffer[6].full[2]$_SDFF_PN0_/D    20.15 (MET)
    u_resolve/g_buffer[6].read_slot[1]$_SDFF...   24.09 (MET)

The worst starts at slice 4's response repeater above the band and takes
about 200 ps of wire before the pixel's ready logic, so it has less margin
than the routed top's wires usually leave. The 64-bit sample paths are not
among the ten worst.

After stitching, setup reads -10.0 ps and hold -15.9 ps.

The tree stage took 2,085 s and ends its log with::

    Clock clk
      729.4 source latency u_divider_sync/data_out$_SDFF_PN0_/CLK ^
     -324.3 target latency u_clock_div/phase_n$_SDFF_PN1_/CLK ^
    ...
    worst slack max -161.8
    worst slack min -420.3

against -64.0 ps of setup on top-route-10's tree before its repair. The
worst paths of this stage were not read before the stop, so the cause is not
known. The clock tree stage, which repairs, was running at the stop.

Not run
-------

The clock tree stage's repair, the global and detailed routes, the final
database and every sign-off group of the top are still to run on this RTL. The crossing
check, which judges the register block's new synchronizer, needs the final
database and has not run.
