# ============================================================================
# danburite_rxb.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/danburite_rxb.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/danburite_rxb.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
# control inputs that no cell of the kit meets; the constraints' design-wide
# limit holds there instead
[[timing.macro_pin]]
name   = ["u_bank*.u_sram/addr*", "u_bank*.u_sram/wmask*", "u_bank*.u_sram/csb*", "u_bank*.u_sram/web*",
          "u_bank*.u_sram/din*", "u_psdu_buffer.u_sram/addr*", "u_psdu_buffer.u_sram/wmask*",
          "u_psdu_buffer.u_sram/csb*", "u_psdu_buffer.u_sram/web*", "u_psdu_buffer.u_sram/din*"]
reason = "the SRAM Liberty gives a 0.04 ns input transition limit that no sky130_fd_sc_hd driver meets"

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
