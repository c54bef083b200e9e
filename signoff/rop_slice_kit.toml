# The slice after the kit update's ECO, on the updated kit
include = "signoff/rop_slice.limits.toml"
design = "designs/rop_slice.json"

# The ECO starts from the frozen slice's final database, and its netlist is
# proved against the frozen synthesis.
[vars]
frozen = "build/rop_slice"

[files]
synth = "$frozen/synth.v"
odb = "build/kit_update/rop_slice/final.odb"
gds = "build/kit_update/rop_slice/final.gds"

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

# Faults for the project's own checks of the ECO
[[fault]]
name = "banned_inverter_kept"
build = "openroad -no_init -no_splash -exit tests/cases/faults/kit_banned_inverter.tcl"
command = "make kit-check-banned-slice"
says = "FAIL banned_cells"
needs = ["build/kit_update/rop_slice/final.odb", "build/kit_update/rop_slice/final.v"]

[[fault]]
name = "macro_moved"
build = "openroad -no_init -no_splash -exit tests/cases/faults/kit_moved_macro.tcl"
command = "make kit-kept-layout-slice"
says = "FAIL kept_layout"
needs = ["build/kit_update/rop_slice/final.odb", "build/kit_update/rop_slice/signed_off.odb"]
