# ------------------------------------------------------------------
# check_history_tiles.tcl
# History banks wired only to their own engine
# ------------------------------------------------------------------

# Every signal pin of a history bank must reach, through combinational
# cells, only flip-flops and macros of the engine that owns the bank.
# Combinational cells lose their instance paths in synthesis, so the
# trace stops at the first named register on each side. With
# TFM_SELFTEST set, one read-data load of bank 0 is moved to a cell of
# another engine first, and the check must then fail.

if {[info exists ::env(TFM_DB)]} {
    set database $::env(TFM_DB)
} else {
    set database build/flow/placed.odb
}
read_db $database
set block [ord::get_db_block]

proc plain {name} { string map {\\ {}} $name }

proc starts {text prefix} { expr {[string first $prefix $text] == 0} }

proc repeater {inst} {
    expr {![regexp {^(DFF|SDF|ICG|fake|TIE)} [[$inst getMaster] getName]]}
}

# Registers that a pin reaches through combinational cells
proc reached {iterm} {
    set found {}
    set visited {}
    set nets [list [$iterm getNet]]
    set upstream [expr {[$iterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [lsearch -exact $visited $net] >= 0} { continue }
        lappend visited $net
        foreach other [$net getITerms] {
            if {$other eq $iterm} { continue }
            set inst [$other getInst]
            set driver [expr {[$other getIoType] eq "OUTPUT"}]
            if {$upstream != $driver} { continue }
            if {[repeater $inst]} {
                foreach next [$inst getITerms] {
                    if {[$next getSigType] ne "SIGNAL"} { continue }
                    if {$upstream && [$next getIoType] eq "INPUT"} { lappend nets [$next getNet] }
                    if {!$upstream && [$next getIoType] eq "OUTPUT"} { lappend nets [$next getNet] }
                }
            } else {
                lappend found $inst
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------
# Self-test fault
# ------------------------------------------------------------------

if {[info exists ::env(TFM_SELFTEST)]} {
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [starts $name "g_engine\[0\].u_engine.g_bank\[0\]"]} {
            set bank $inst
        }
    }
    set victim ""
    foreach inst [$block getInsts] {
        if {[starts [plain [$inst getName]] "g_engine\[1\]."] && ![repeater $inst]
            && [[$inst getMaster] getType] eq "CORE"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
                    set victim $iterm
                    break
                }
            }
        }
        if {$victim ne ""} { break }
    }
    set read_net [[$bank findITerm "rd_out\[0\]"] getNet]
    $victim disconnect
    $victim connect $read_net
    puts "selftest: [plain [[$victim getInst] getName]] now loads bank 0 read data"
}

# ------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------

set banks 0
set failures 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
    set name [plain [$inst getName]]
    if {![regexp {^g_engine\[(\d+)\]\.u_engine\.g_bank\[(\d+)\]} $name -> engine local]} {
        puts "FAIL history bank $name outside an engine"
        incr failures
        continue
    }
    incr banks
    set strangers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} { continue }
        foreach cell [reached $iterm] {
            set cell_name [plain [$cell getName]]
            if {[regexp {^TIE} [[$cell getMaster] getName]]} { continue }
            if {![starts $cell_name "g_engine\[$engine\]."]} {
                lappend strangers "[[$iterm getMTerm] getName]:$cell_name"
            }
        }
    }
    if {[llength $strangers]} {
        puts "FAIL history bank of engine $engine, channel [expr {4 * $engine + $local}] reaches [llength $strangers] cells of other units, for example [lrange $strangers 0 2]"
        incr failures
    } else {
        puts "ok   history bank of engine $engine, channel [expr {4 * $engine + $local}] reaches only its engine"
    }
}

if {$banks != 8} {
    puts "FAIL found $banks history banks, not 8"
    incr failures
}
if {$failures} {
    puts "check_history_tiles: $failures misses"
    exit 1
}
puts "check_history_tiles: every history bank is wired to its own engine alone"
