include = ["signoff/rop.limits.toml", "signoff/rop_bumps.toml"]
design = "design.json"
# The top holds about 113,000 cells and eight blocks, so every tool gets
# four times its time-out.
patience = 4

[files]
synth = "build/rop/synth.v"
odb = "build/rop/final.odb"
gds = "build/rop/final.gds"

# The kit's deck checks a sample of a large die's windows and misses some M1
# to M3 gaps at short edges, so the whole layout also goes through our own
# rules for metal bends and for spacing by edge length.
[decks]
own = ["scripts/metal_shapes.drc"]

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
lef = "build/rop_slice/views/rop_slice.lef"
gds = "build/rop_slice/final.gds"
lib = { slow = "build/rop_slice/views/rop_slice_slow.lib", typical = "build/rop_slice/views/rop_slice_typical.lib", fast = "build/rop_slice/views/rop_slice_fast.lib" }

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

# The register block's flops take the register reset through a plain
# two-flop synchronizer on clk_reg (u_reg_flop_reset) behind rop_reset_sync,
# so that its asynchronous assertion reaches every shadow bit on one clk_reg
# edge. The crossings check finds the crossings of axi_aresetn into
# rop_reset_sync's chain alone and none into u_reg_flop_reset, so an entry
# for u_reg_flop_reset matched no crossing and failed (top-route-11r-crossings).
# The second synchronizer is therefore not judged by sign-off;
# signoff/pending names it.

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

# Planted RTL fault that the bench must catch
[[fault]]
name = "sweep_spacing_up"
patch = "tests/cases/faults/sweep_spacing_up.patch"
fails = "bench"
