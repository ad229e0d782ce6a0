# Modes, macros, port budgets, scan and crossings of the canceller, shared by the sign-off of
# the Release 1.6 database and of each ECO on it

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout uses run-time copies of the SRAM abstracts with antenna gate areas on their
# inputs, made by the Makefile from the kit's LEF.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow-kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow-kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# AHB reset, released by the fabric on an hclk edge
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 10.0]

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "gnss_*"
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = "clean_*"
modes = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# The tester gets 40% of the chain clock's period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbouring blocks drive through a medium buffer and load with a buffer input and a short wire
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "The SRAMs' typical view limits address and mask slew to 0.04 ns, below what any sky130 HD cell drives at the slow corner. The pins are held to the SDC's 0.75 ns instead."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped to scan flops after the floorplan and stitched into eight chains after the first global placement."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave takes SEQ and NONSEQ transfers alike, so only htrans[1] is read."

# Core reset, released through the core's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts at once and is released through the two-flop reset synchronizer on clk."

# AHB reset into the core
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_register_bridge.u_sync_fabric_reset.stage_reg"]
modes = ["func"]
reason = "hresetn drives the AHB registers directly, timed against hclk, and reaches the core only through the bridge's two-flop synchronizer on clk."

# Core reset into the AHB side
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage_reg"]
to = ["u_register_bridge.u_sync_core_reset.stage_reg"]
reason = "The AHB side sees the core's reset through the bridge's two-flop synchronizer on hclk."

# In shift mode test_mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the core's reset synchronizer so that rst_n controls the core's resets, and the tester holds both resets inactive while it shifts."

# Register bridge handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_toggle", "u_register_bridge.response_toggle"]
stages = 3
reason = "Each toggle passes a three-stage synchronizer in the receiving domain."

# Register bridge bundles
[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_address_hold", "u_register_bridge.request_write_hold", "u_register_bridge.request_wdata_hold", "u_register_bridge.response_error_hold", "u_register_bridge.response_rdata_hold"]
reason = "Each bundle is held stable from its toggle's change until the other side has read it, and the receiving side loads it only on the synchronized toggle."

# Interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.irq_level"]
reason = "The interrupt is a level that passes a two-flop synchronizer on hclk."
