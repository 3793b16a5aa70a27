# Synthesis settings

# Size the multiplier array by the cell count of the first synthesis
# A build can set MUL_LANES to count another size, as the sizing rule needs.
set mul_lanes 16
if {[info exists ::env(MUL_LANES)]} {
    set mul_lanes $::env(MUL_LANES)
}

set vt_flavours {L R SL}
set slvt_share_max 0.35
set macro_master fakeregfile_64x64

# Bar the weakest cells for pin access, and every flop without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL*}
