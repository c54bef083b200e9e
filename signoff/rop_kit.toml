# The top after the kit update's ECO, on the updated kit
include = ["signoff/rop.limits.toml", "signoff/rop_bumps.toml"]
design = "design.json"
# The top holds about 113,000 cells and eight blocks, so every tool gets
# four times its time-out.
patience = 4

# The ECO starts from the frozen top's final database, and its netlist is
# proved against the frozen synthesis. The kit slice is read from its own
# build folder and its own sign-off run.
[vars]
frozen = "build/rop"
slice_views = "build/kit_update/rop_slice/views"
slice_gds = "build/kit_update/rop_slice/final.gds"
slice_signoff = "build/kit_update/signoff/rop_slice"

[files]
synth = "$frozen/synth.v"
odb = "build/kit_update/rop/final.odb"
gds = "build/kit_update/rop/final.gds"

[frozen]
start = "$frozen/final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update's ECO swaps cells and repairs timing, and keeps the outline and the pins"

# Updated kit
# Its Liberty marks the banned cells dont_use, and its rules carry the heavier
# wires. Signoff reads the same files for the flavours used as on the
# installed kit.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_21*.lib*", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_22*.lib*"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_21*.lib*", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_22*.lib*"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_21*.lib*", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_22*.lib*"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/rop_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_shift.sdc"]

[[macro]]
name = "rop_sram_128x64_2p"
lef = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p.lef"
gds = "build/macros/rop_sram_128x64_2p.gds"
lib = { slow = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p_SS.lib", typical = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p_TT.lib", fast = "macros/rop_sram_128x64_2p/rop_sram_128x64_2p_FF.lib" }
model = ["macros/rop_sram_128x64_2p/rop_sram_128x64_2p.v"]

[[macro]]
name = "rop_slice"
lef = "$slice_views/rop_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/rop_slice_slow.lib", typical = "$slice_views/rop_slice_typical.lib", fast = "$slice_views/rop_slice_fast.lib" }
report = "$slice_signoff/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for a scan flop and stitches the top's four chains and the slices' 32"

# Resets
# The divider's synchronizer comes first, since the reset entry would
# otherwise take every crossing from rst_n.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_divider_sync.*"]
modes = ["func"]
reason = "the divider takes the core reset through a plain two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through the two-flop synchronizers of rop_reset_sync"

# Scan inputs in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "with scan_en at 0 the scan inputs reach only SI pins, which the flops do not select, so they carry no function in func and are timed in shift"

# Register port bits without a function
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word selects nothing"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, and bit 0 is 0 in both"

# Faults for the project's own checks of the ECO
[[fault]]
name = "banned_inverter_kept"
build = "openroad -no_init -no_splash -exit tests/cases/faults/kit_top_banned_inverter.tcl"
command = "make kit-check-banned-top"
says = "FAIL banned_cells"
needs = ["build/kit_update/rop/final.odb", "build/kit_update/rop/final.v"]

[[fault]]
name = "slice_moved"
build = "openroad -no_init -no_splash -exit tests/cases/faults/kit_top_moved_slice.tcl"
command = "make kit-kept-layout-top"
says = "FAIL kept_layout"
needs = ["build/kit_update/rop/final.odb", "build/rop/final.odb"]
