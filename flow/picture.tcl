# ============================================================================
# picture.tcl : picture of the routed design
# ============================================================================

source flow/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $pdk_ref/sky130_sram_macros/lef/$master.lef
}
read_def $::env(PLACED_DEF)

# At 1200 pixels one pixel covers about 2.5 um, so the supply straps, fill
# cells, taps and the short li1 and met1 hookups would only hide the signal
# wires of met2 to met4. Macros are drawn through their obstructions.
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/li1 false} \
    -display_option {Layers/met1 false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Instances/Physical/Welltap false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/names true} \
    $::env(PICTURE)
