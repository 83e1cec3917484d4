# ============================================================================
# danburite_rxb.common.toml : sign-off settings of the release and its change
# ============================================================================

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The layout reads copies of the kit's LEFs that give each input pin a gate
# area, so that antenna repair sees the nets into the SRAMs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/flow/lib/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# The SRAM views set a 0.04 ns transition limit on their address, mask and
# control inputs that no cell of the kit meets. The layout holds these
# inputs to 0.5 ns, the views' default maximum transition, and the flow
# check reports them at the slow, typical and fast corners; the sign-off
# holds them to the constraints' design-wide 1.5 ns
[[timing.macro_pin]]
name   = ["u_bank*.u_sram/addr*", "u_bank*.u_sram/wmask*", "u_bank*.u_sram/csb*", "u_bank*.u_sram/web*",
          "u_bank*.u_sram/din*", "u_psdu_buffer.u_sram/addr*", "u_psdu_buffer.u_sram/wmask*",
          "u_psdu_buffer.u_sram/csb*", "u_psdu_buffer.u_sram/web*", "u_psdu_buffer.u_sram/din*"]
reason = "the SRAM Liberty gives a 0.04 ns input transition limit that no sky130_fd_sc_hd driver meets; the layout holds these inputs to the Liberty's default maximum transition of 0.5 ns at every corner, which the flow check reports (make check-flow)"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement, so the RTL holds the scan ports tied off"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_adc_n", "rst_mac_n"]
reason = "each reset pin is asserted asynchronously and released through a two-stage synchronizer of its own domain (plan 2)"

[[crossing]]
scheme = "reset"
from   = ["u_reset_core.stage2"]
to     = ["u_ingress.u_capture.u_core_released.stage"]
reason = "the core reset clears the capture side's two-stage chain asynchronously, which releases on clk_adc with a constant 1 as its data (plan 4.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_core.stage2", "u_reset_mac.stage2"]
reason = "the other side's synchronized reset enters a two-stage synchronizer and acts as a synchronous clear there (plan 2, review R13)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_capture.capture_valid"]
reason = "the capture-running flag of the clk_adc side enters a two-stage synchronizer on the core side (plan 4.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.write_gray_early",
          "u_host_link.u_inbound_fifo.read_gray", "u_host_link.u_inbound_fifo.write_gray",
          "u_host_link.u_outbound_fifo.read_gray", "u_host_link.u_outbound_fifo.write_gray"]
stages = 3
reason = "Gray-coded FIFO pointers, one stage more than the synchronous clear of the other side's reset (plan 2, 4.2, review R13)"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_fifo.storage", "u_host_link.u_inbound_fifo.memory", "u_host_link.u_outbound_fifo.memory"]
reason = "FIFO words, read only at entries that the synchronized Gray write pointer shows written (the ingress early copy shows an entry half a clk_adc period ahead of its write, more than two clk_core periods before the read) and held until the read pointer passes them"

# ----------------------------------------------------------------------------
# Registers that synthesis re-encodes
# ----------------------------------------------------------------------------

# Synthesis drops the RS symbol buffer's unused entry bits and re-encodes the
# decoder's state around them, so its registers do not pair with the RTL one
# by one. The equivalence check proves the routed netlist equal to the RTL
# at every output with these registers free.
[[retimed]]
registers = ["u_decoder.u_north.u_rs_decoder.*"]
reason    = "unused symbol-buffer bits removed by synthesis; the routed netlist is proved equal to the RTL at every output by the equivalence check"

# ----------------------------------------------------------------------------
# Goals of release 1.5
# ----------------------------------------------------------------------------

# The workload's power a tenth below release 1.4's 203.8 mW (plan 18)
[[goal]]
figure = "power_mw"
max    = 183.4
