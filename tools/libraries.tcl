# ============================================================================
# libraries.tcl    Slow-corner Liberty of synthesis and equivalence
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# The sequential library comes first, since it sets the units (ps, fF), and
# flip-flops and clock gates are RVT only.
set cell_libraries [list $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT} {
    lappend cell_libraries \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}

# register files of the top, typical view only
set macro_libraries [list \
    $nldm/fakeregfile_128x64.lib \
    $nldm/fakeregfile_32x46.lib]
