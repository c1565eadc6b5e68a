# Estimated parasitics of a placed level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the slow cells and the layout
# Wire estimates follow the layer settings alone, so one corner serves both.
define_corners slow
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_db $database

# Estimate and write the wires
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
    puts "estimate_spef: FAIL $level, no parasitics written to $spef"
    exit 1
}
puts "estimate_spef: $level wires estimated from $database into $spef"
