# CELLS KEPT OUT OF SYNTHESIS AND REPAIR
# AOI and OAI cells with a three-input group, in every Vt, and every SLVT sequential cell: the
# coming kit update bans them, so the design is built without them from the start.
set dont_use_cells {
    AOI3* AOI?3* AOI??3*
    OAI3* OAI?3* OAI??3*
    DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}

# Flops without a scan twin: the scan swap maps DFFHQN to SDFH and DFFLQN to SDFL only.
lappend dont_use_cells DFFHQx4* DFFLQx4* DFFASRHQNx1*
