# Hand-off manifest

set out $::env(HANDOFF_DIR)
set run $::env(RUN)
set levels $::env(LEVELS)
set modes $::env(MODES)
set corners $::env(CORNERS)
set sources $::env(SOURCES)
if {$run eq ""} {
    puts "HANDOFF FAIL: no run given, as RUN=NNN"
    exit 1
}

proc sha256 {file} {
    return [lindex [exec sha256sum $file] 0]
}

proc toml {value} {
    return "\"[string map {\\ \\\\ \" \\\" \n { } \t { }} $value]\""
}

proc quoted {values} {
    return "\[[join [lmap value $values {toml $value}] {, }]\]"
}

# Record the commit and any change to the tree
set commit [exec git rev-parse HEAD]
set changes [split [string trimright [exec git status --porcelain]] \n]
set changed [lmap line $changes {string range $line 3 end}]
puts "Commit $commit, [llength $changed] paths changed or untracked"

# Sort a hand-off file into its kind, mode and corner by name
proc describe {level name} {
    global corners
    if {[regexp "^${level}_scan_chains\\.json\$" $name]} {
        return [list scan_chains {} {}]
    }
    if {[regexp "^${level}_(func|shift|capture)_(\[A-Z\]+)\\.lib\$" $name -> mode corner]} {
        return [list liberty $mode $corner]
    }
    if {[regexp "^${level}_(func|shift|capture)\\.sdc\$" $name -> mode]} {
        return [list sdc $mode {}]
    }
    if {[regexp "^${level}_(func|shift|capture)_resolved\\.sdc\$" $name -> mode]} {
        return [list sdc_resolved $mode {}]
    }
    if {[regexp "^${level}\\.spef\$" $name]} {
        return [list spef {} $corners]
    }
    set kinds {odb database gds gds lef abstract v netlist}
    if {[regexp "^${level}\\.(odb|gds|lef|v)\$" $name -> extension]} {
        return [list [dict get $kinds $extension] {} {}]
    }
    error "$level/$name is no hand-off view"
}

# Require every view of every level
foreach level $levels {
    set expected [list $level.odb $level.gds $level.lef $level.v $level.spef ${level}_scan_chains.json]
    foreach mode $modes {
        lappend expected ${level}_$mode.sdc ${level}_${mode}_resolved.sdc
        foreach corner $corners {
            lappend expected ${level}_${mode}_$corner.lib
        }
    }
    foreach name $expected {
        if {![file exists $out/$level/$name]} {
            puts "HANDOFF FAIL: $out/$level/$name is missing"
            exit 1
        }
    }
}

# Write the header
set channel [open $out/manifest.toml w]
puts $channel "run = [toml $run]"
puts $channel "commit = \"$commit\""
puts $channel "dirty = [expr {[llength $changed] ? "true" : "false"}]"
puts $channel "changed = [quoted $changed]"
puts $channel "levels = [quoted $levels]"
puts $channel "written = \"[clock format [clock seconds] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]\""
puts $channel "tools = [toml [string trim $::env(TOOLS)]]"
puts $channel "# ASAP7 has one set of extraction rules, so each level's SPEF serves every corner."
puts $channel "extraction_corners = [quoted $corners]"

# List the final databases the views were written from
foreach {level kind path} $sources {
    puts $channel "\n\[\[source\]\]"
    puts $channel "level = \"$level\""
    puts $channel "kind = \"$kind\""
    puts $channel "path = [toml $path]"
    puts $channel "sha256 = \"[sha256 $path]\""
}

# List every hand-off file with its digest
set count 0
foreach level $levels {
    foreach file [lsort [glob -types f -directory $out/$level *]] {
        lassign [describe $level [file tail $file]] kind mode corner
        puts $channel "\n\[\[file\]\]"
        puts $channel "path = \"$level/[file tail $file]\""
        puts $channel "level = \"$level\""
        puts $channel "kind = \"$kind\""
        if {$mode ne {}} {
            puts $channel "mode = \"$mode\""
        }
        if {[llength $corner] == 1} {
            puts $channel "corner = \"$corner\""
        } elseif {[llength $corner] > 1} {
            puts $channel "corners = [quoted $corner]"
        }
        puts $channel "bytes = [file size $file]"
        puts $channel "sha256 = \"[sha256 $file]\""
        incr count
    }
}
close $channel
puts "Wrote the manifest of $count files of run $run in $out/manifest.toml"
