# Scan simulation bench generator
package require json

lassign $argv description_file netlist_file out_dir block_netlist
file mkdir $out_dir
set channel [open $description_file]
set description [json::json2dict [read $channel]]
close $channel
set design [dict get $description design]
set chains [dict get $description chains]

# Escape each level of a hierarchical cell name as the netlist writer does
proc reference {name} {
    set parts {}
    foreach part [split $name /] {
        if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $part]} {
            lappend parts $part
        } else {
            lappend parts "\\$part "
        }
    }
    return "dut.[join $parts .]"
}

# Read a module's header and ports from a netlist
proc read_header {file module} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {$module eq {}} {
        regexp {(?:^|\n)module\s+(\S+)\s} $text -> module
    }
    set start [string first "module $module " $text]
    if {$start < 0} {
        error "$file holds no module $module"
    }
    set header [string range $text $start [string first ";\n\n" $text [string first ");" $text $start]]]
    set ports [regexp -all -inline -line {^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\S+);} $header]
    if {[llength $ports] == 0} {
        error "found no port declarations of $module in $file"
    }
    puts "read [expr {[llength $ports] / 3}] ports of $module"
    return [list $module $header $ports]
}
lassign [read_header $netlist_file $design] -> -> ports

# Lay out the chains: the scan port of each, and each flop's place in one flat array
set port_width 0
set offsets {}
set lengths {}
set inversions {}
set port_indices {}
set phases {}
set total 0
set longest 0
foreach chain $chains {
    set index [dict get $chain chain]
    set length [dict get $chain length]
    set port_width [expr {max($port_width, $index + 1)}]
    lappend port_indices $index
    lappend offsets $total
    lappend lengths $length
    lappend inversions [dict get $chain inversion]
    set phase [dict get $chain phase]
    lappend phases [expr {$phase eq "null" ? 0 : $phase}]
    incr total $length
    set longest [expr {max($longest, $length)}]
}
set top_level [expr {[lsearch -regexp $ports {^clk_core$}] >= 0}]

# Write the chain constants
set channel [open $out_dir/chains.svh w]
puts $channel "localparam int CHAINS = [llength $chains];"
puts $channel "localparam int PORTS = $port_width;"
puts $channel "localparam int FLOPS = $total;"
puts $channel "localparam int LONGEST = $longest;"
puts $channel "localparam bit TOP_LEVEL = $top_level;"
set tables [list PORT $port_indices OFFSET $offsets LENGTH $lengths INVERSION $inversions PHASE $phases]
foreach {name values} $tables {
    puts $channel "int $name \[CHAINS\];"
}
puts $channel "\ntask automatic describe_chains;"
foreach {name values} $tables {
    set index 0
    foreach value $values {
        puts $channel "  $name\[$index\] = $value;"
        incr index
    }
}
puts $channel "endtask"
close $channel

# Write the design instance and the flop probes
set channel [open $out_dir/dut.svh w]
set connections {}
foreach {line direction name} $ports {
    switch -glob -- $name {
        clk - clk_core {lappend connections ".$name\(clk_core\)"}
        clk_fabric {lappend connections ".$name\(clk_fabric\)"}
        rst_* {lappend connections ".$name\(1'b1\)"}
        test_mode - scan_en - scan_in - scan_out {lappend connections ".$name\($name\)"}
        default {
            lappend connections [expr {$direction eq "input" ? ".$name\('0\)" : ".$name\(\)"}]
        }
    }
}
puts $channel "$design dut (\n  [join $connections ",\n  "]\n);\n"
foreach {task pin} {read_outputs QN read_inputs D} {
    puts $channel "task automatic $task;"
    set position 0
    foreach chain $chains {
        set instance [dict get $chain instance]
        set index 0
        foreach cell [dict get $chain cells] {
            if {$instance eq {}} {
                puts $channel "  probe\[$position\] = [reference $cell].$pin;"
            } else {
                puts $channel "  probe\[$position\] = [reference $instance].chain_[dict get $chain instance_chain]\[$index\];"
            }
            incr position
            incr index
        }
    }
    puts $channel "endtask\n"
}
close $channel

# Stand a shift model in for each hardened block, from the block's own chain description
# Each stage inverts like an SDFH, and the model holds its chains in a capture. The block's
# netlist is proved by its own run of this simulation.
if {$block_netlist ne {}} {
    lassign [read_header $block_netlist {}] block header block_ports
    set inner [dict create]
    foreach chain $chains {
        if {[dict get $chain instance] ne {}} {
            dict set inner [dict get $chain instance_chain] [dict get $chain length]
        }
    }
    set channel [open $out_dir/blocks.v w]
    puts $channel "$header\n"
    foreach {line direction name} $block_ports {
        if {$direction eq "output" && $name ne "scan_out"} {
            puts $channel "  assign $name = '0;"
        }
    }
    dict for {index length} $inner {
        puts $channel "\n  reg \[[expr {$length - 1}]:0\] chain_$index;"
        puts $channel "  always @(posedge clk)"
        puts $channel "    if (scan_en)"
        puts $channel "      chain_$index <= {~chain_$index\[[expr {$length - 2}]:0\], ~scan_in\[$index\]};"
        puts $channel "  assign scan_out\[$index\] = chain_$index\[[expr {$length - 1}]\];"
    }
    puts $channel "\nendmodule"
    close $channel
    puts "wrote a shift model of $block with [dict size $inner] chains"
}

# Write scan-independent macro stubs that read zero
set channel [open $out_dir/macros.v w]
foreach {macro read_port width} {fakeram_256x128 rd_out 128 fakeram_256x64 rd_out 64} {
    puts $channel "module $macro (output \[[expr {$width - 1}]:0\] $read_port, input \[7:0\] addr_in, input we_in,"
    puts $channel "  input \[[expr {$width - 1}]:0\] wd_in, input clk, input ce_in);"
    puts $channel "  assign $read_port = '0;\nendmodule\n"
}
puts $channel "module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input wen_in, input \[6:0\] raddr_in,"
puts $channel "  input \[6:0\] waddr_in, input \[63:0\] wdata_in, input \[63:0\] wmask_in, output \[63:0\] rdata_out);"
puts $channel "  assign rdata_out = '0;\nendmodule"
close $channel

# Write the cell models of every threshold voltage from the RVT ones
set models $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set channel [open $out_dir/cells.v w]
foreach flavour {R L SL} {
    foreach file [concat [lsort [glob $models/asap7sc7p5t_*_RVT_TT_*.v]] $models/empty.v] {
        set source [open $file]
        puts $channel [regsub -all {_ASAP7_75t_R\M} [read $source] "_ASAP7_75t_$flavour"]
        close $source
    }
}
close $channel
puts "wrote the bench of [llength $chains] chains, $total flops, longest $longest, in $out_dir"
