# Target case that must pass: E3's scan inputs behind long buffer chains
# Hold repair strings buffers on scan inputs; the check must still trace each input to its
# engine. Each of E3's 20 scan inputs (chains 60 to 79) gets 12 buffers in a row beside its pin.

read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Put a buffer between a net's driver and its loads, and return the net of the loads
proc buffer_loads {block master net name x y} {
    set ahead [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $ahead
        }
    }
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $ahead
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $ahead
}

set count 0
for {set chain 60} {$chain < 80} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "No port scan_in\[$chain\]"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set net [$bterm getNet]
    for {set index 0} {$index < 12} {incr index} {
        set net [buffer_loads $block $master $net case_scan_${chain}_$index [$box xMin] [expr {[$box yMax] + 2000}]]
        incr count
    }
}
puts "Put $count buffers in rows of 12 on E3's scan inputs"

write_db $::env(OUT)
