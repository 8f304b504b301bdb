# Sign-off settings that every revision shares: files by variant, the bank macro, inserted
# scan, allowances and crossings. The modes are the speed grade's (signoff/ondes_rsd_modes.toml
# at 133 MHz; the fast revision's configuration names its own).

# The synthesized netlist, and the routed DEF and GDS of the final stage
[files]
synth = "build/synth/$variant/ondes_rsd.v"
def = "build/flow/results/ihp-sg13g2/ondes_rsd/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ondes_rsd/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan flops are swapped in after the floorplan and stitched after global placement, so
# the synthesized netlist has neither, and the RTL ties the scan outputs low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan is inserted in the layout flow, after the floorplan"

# The bridge takes word accesses only, so the byte address is not read, and it treats
# sequential and nonsequential transfers alike.
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "word accesses only; SEQ and NONSEQ are handled alike"

# Crossings, as the specification's section Clocks, resets and test lists them

# Fabric to core: the request toggle through a two-flop synchronizer, and the address,
# write flag and write data that the bridge holds while the toggle crosses
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_toggle"]
reason = "request toggle of the AHB handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_write", "u_ahb.held_addr", "u_ahb.held_wdata"]
reason = "held by the bridge until the request toggle has crossed; taken on the synchronized toggle's edge"

# Fabric to core, resets: the fabric's synchronized reset level, which asserts the core's
# link reset, and the fabric's link reset, which the core waits for after its own reset and
# which clears the acknowledge toggle
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_bus_reset.stage2", "u_ahb.u_bus_link_reset.stage2"]
reason = "fabric reset and fabric link reset levels, each into a two-flop synchronizer on clk"

# Core to fabric: the acknowledge toggle, the core-ready level and the interrupt level
# through two-flop synchronizers, and the read data held in the core until the
# acknowledge has crossed
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ack_toggle", "u_ahb.core_ready", "u_regs.irq_core"]
reason = "acknowledge toggle, core-ready level and interrupt level"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.rdata_hold"]
reason = "held in the core until the acknowledge toggle has crossed; read when the synchronized toggles agree"

# Core to fabric, reset: the core's cleared flag, low from a core reset until the core has
# seen the fabric link in reset, which holds the fabric's link reset
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_cleared"]
reason = "core reset level for the fabric link reset, into a two-flop synchronizer on hclk"

# Resets: in functional mode each port reset enters only synchronizers of its own clock, and
# reaches the other domain through the listed crossings above. In shift mode, where test
# mode bypasses the synchronizers, the SDC holds both resets released, so nothing crosses
# there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously, released through two-flop synchronizers of its own domain"

# In capture mode the tester pulses both resets, and test mode takes them past the
# synchronizers to the flops of both clocks, where the SDC times recovery and removal.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers; the tester drives the resets on the capture timing of both clocks"
