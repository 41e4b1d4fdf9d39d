# Placed stand-ins for flat timing

set level $::env(LEVEL)
set odb $::env(ODB)
set out $::env(OUT)
file mkdir $out
if {![file exists $odb]} {
    puts "FLAT VIEWS FAIL $level: $odb does not exist"
    exit 1
}

# Read the slow libraries and the database
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz]] {
        read_liberty $lib
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "ime_engine"} {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_liberty $lib_dir/$macro.lib
    }
} else {
    read_liberty build/ime_engine/views/ime_engine_SS.lib
}
read_db $odb

# Write the netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v

# Estimate the wires from placement
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out/$level.spef
puts "FLAT VIEWS $level: wrote $out/$level.v and $out/$level.spef from $odb"
