include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

[files]
synth = "build/rop_slice/synth.v"
odb = "build/rop_slice/final.odb"
gds = "build/rop_slice/final.gds"

# The kit's deck checks a sample of a large die's windows and misses some M1
# to M3 gaps at short edges, so the whole layout also goes through our own
# rules for metal bends and for spacing by edge length.
[decks]
own = ["scripts/metal_shapes.drc"]

[[mode]]
name = "func"
sdc = ["constraints/rop_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_slice_shift.sdc"]

# Channel budgets, split at the slice pins as the functional SDC derives them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "rop_sram_128x64_2p"
lef = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p.lef"
gds = "build/macros/rop_sram_128x64_2p.gds"
lib = { slow = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p_SS.lib", typical = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p_TT.lib", fast = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p_FF.lib" }
model = ["macros/rop_sram_128x64_2p/rop_sram_128x64_2p.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the four chains"

[[rebuilt]]
committed = "macros/rop_sram_128x64_2p/*.lef"
built = "build/macros/*.lef"

[[rebuilt]]
committed = "macros/rop_sram_128x64_2p/*.lib"
built = "build/macros/*.lib"

# The slice's own testbench, which fills the request buffer behind a resolving
# SWEEP that waits for resolve credits, as the top never does
[[extra_bench]]
top = "rop_slice_tb"
files = ["tb/rop_slice_tb.sv"]
plusargs = [
  "+test=basic",
  "+test=queue +seed=1",
  "+test=queue +seed=2",
  "+test=formats",
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=random +seed=3",
  "+test=reset +seed=1",
  "+test=sweep_ahead",
]

# Planted RTL fault that the slice's own testbench must catch
# The bench group runs the top's bench alone, so the fault is judged by the
# slice bench's own target, at both blend widths.
[[fault]]
name = "request_occupancy_kept"
patch = "tests/cases/faults/request_occupancy_kept.patch"
command = "make slice-bench"
says = "FAIL slice_bench"

# Faults for the project's own checks of the placed slice
[[fault]]
name = "sram_mirrored"
build = "openroad -no_init -no_splash -exit tests/cases/faults/flip_sram.tcl"
command = "CHECK_ITEMS=orientation make check-floorplan-slice"
says = "FAIL orientation"
needs = ["build/rop_slice/place.odb"]

[[fault]]
name = "slice_pin_groups_swapped"
patch = "tests/cases/faults/swap_slice_pin_groups.patch"
command = "CHECK_ITEMS=pin_order_south make check-floorplan-slice"
says = "FAIL pin_order_south"
needs = ["build/rop_slice/place.odb"]

[[fault]]
name = "slvt_everywhere"
build = "openroad -no_init -no_splash -exit tests/cases/faults/slvt_everywhere.tcl"
command = "make check-slvt-slice"
says = "FAIL slvt_share"
needs = ["build/rop_slice/place.odb"]

[[fault]]
name = "supply_pin_cut"
build = "openroad -no_init -no_splash -exit tests/cases/faults/cut_supply.tcl"
command = "make check-supply-slice"
says = "FAIL supply"
needs = ["build/rop_slice/place.odb"]
