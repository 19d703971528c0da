# Standard-cell models from the ASAP7 Liberty

yosys -import

# read every threshold voltage at the typical corner
# The clock gates are described by a state table that read_liberty cannot build, so they are skipped here and
# modelled by hand.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
            SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty -ignore_miss_func $library/asap7sc7p5t_$file
    }
}

# write the models
write_verilog -noattr $::env(SCAN_CELLS)
