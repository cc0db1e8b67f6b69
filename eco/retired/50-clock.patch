--- a/flow/clock_balance.tcl
+++ b/flow/clock_balance.tcl
@@ -124,7 +124,9 @@
 }
 
 set removed_delays 0
-for {set round 0} {$round < 4} {incr round} {
+set shortened [dict create]
+# Eight rounds, so that a stage added in a late round is measured again
+for {set round 0} {$round < 8} {incr round} {
     set arrivals [tap_arrivals]
     report_taps "round $round" $arrivals
     lassign [reference_figures $arrivals] target ceiling
@@ -140,6 +142,7 @@
         if {[llength $chain] && ([lindex $figures 0] > $target + $delay_step_ps / 2 || $late)} {
             remove_stage [$block findInst [lindex $chain 0]]
             dict set delay_chains $tap [lrange $chain 1 end]
+            dict set shortened $tap 1
             incr removed_delays
             set changed 1
             continue
@@ -151,15 +154,38 @@
             set room [expr {int(($ceiling - [lindex $figures 2]) / $delay_step_ps)}]
             set count [expr {min($count, $room)}]
         }
-        if {$count < 1} continue
+        # A tap that lost a stage gets none again, since a stage at the
+        # end of a long wire can add twice the step and the tap would
+        # swing between the two counts.
+        if {$count < 1 || [dict exists $shortened $tap]} continue
         set tap_inst [dict get $tap_buffers $tap]
         set input [$tap_inst findITerm [expr {[string match ICG* [[$tap_inst getMaster] getName]] ? "CLK" : "A"}]]
         lassign [$tap_inst getLocation] x y
         set x [expr {$x / double($dbu) - $core_margin}]
         set y [expr {$y / double($dbu) - $core_margin}]
         set previous [$input getNet]
+        # A new chain starts beside the trunk buffer that drives it, with
+        # a stronger first stage, and its stages are spread towards the
+        # tap. In run clock-eco-signoff two chains beside their gates at
+        # x = 87 um hung on the first east trunk net, and its wire to the
+        # next trunk stage read 46.9 ps against 20.4 ps at base.
+        set start_x $x
+        set start_y $y
+        set new_chain [expr {![dict exists $delay_chains $tap] || ![llength [dict get $delay_chains $tap]]}]
+        if {$new_chain} {
+            foreach iterm [$previous getITerms] {
+                if {[$iterm isOutputSignal]} {
+                    lassign [[$iterm getInst] getLocation] start_x start_y
+                    set start_x [expr {$start_x / double($dbu) - $core_margin}]
+                    set start_y [expr {$start_y / double($dbu) - $core_margin}]
+                }
+            }
+        }
         for {set i 0} {$i < $count} {incr i} {
-            set previous [clock_stage clock_delay_${tap}_$delay_count $delay_master $x $y $previous]
+            set stage_x [expr {$start_x + ($x - $start_x) * $i / double($count)}]
+            set stage_y [expr {$start_y + ($y - $start_y) * $i / double($count)}]
+            set master [expr {$i == 0 && $new_chain ? "$trim_last_master" : $delay_master}]
+            set previous [clock_stage clock_delay_${tap}_$delay_count $master $stage_x $stage_y $previous]
             dict lappend delay_chains $tap clock_delay_${tap}_$delay_count
             incr delay_count
         }
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -68,6 +68,51 @@
     }
 }
 puts "cts: [llength $gates_before] clock gates on $gate_master"
+
+# ------------------------------------------------------------------
+# Clock gates split at the band boundary
+# ------------------------------------------------------------------
+
+# A gate with at least split_gate_sinks registers in each band gets a
+# copy of the same cell, enable and test enable for its south-band
+# registers, so that each half grows its own tree from the boundary. In
+# run clock-eco-signoff the classifier's gate drove 1,675 registers, 613
+# of them in the south band, and its tree read up to 384.5 ps at the
+# placement estimate; the readout-map gates each had about 212 there.
+set split_gate_sinks 200
+set band_y_dbu [expr {round(($south_band_rows * $row_height + $core_margin) * [$block getDbUnitsPerMicron])}]
+set split_gates 0
+foreach name $gates_before {
+    set gate [$block findInst $name]
+    set gated [[$gate findITerm GCLK] getNet]
+    set south {}
+    set north 0
+    foreach iterm [$gated getITerms] {
+        if {![$iterm isInputSignal]} continue
+        lassign [[$iterm getInst] getLocation] x y
+        if {$y < $band_y_dbu} { lappend south $iterm } else { incr north }
+    }
+    if {[llength $south] < $split_gate_sinks || $north < $split_gate_sinks} continue
+    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_south"]
+    lassign [$gate getLocation] x y
+    $copy setLocation $x [expr {$band_y_dbu - round(2 * $row_height * [$block getDbUnitsPerMicron])}]
+    $copy setPlacementStatus PLACED
+    [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
+    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
+    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
+    set copy_net [odb::dbNet_create $block "[$gated getName]_south"]
+    $copy_net setSigType CLOCK
+    [$copy findITerm GCLK] connect $copy_net
+    foreach iterm $south {
+        $iterm disconnect
+        $iterm connect $copy_net
+    }
+    lappend gates_before [$copy getName]
+    puts "cts: [$copy getName] takes [llength $south] south-band registers of $name, $north stay"
+    incr split_gates
+}
+puts "cts: $split_gates clock gates split at the band boundary"
+
 source $project_root/flow/clock_trunk.tcl
 
 # ------------------------------------------------------------------
@@ -114,21 +159,25 @@
     if {![string match ICG* [[$clone getMaster] getName]]} continue
     if {[$clone getName] in $gates_before} continue
     set enable [[$clone findITerm ENA] getNet]
-    set gate ""
+    set test_enable [[$clone findITerm SE] getNet]
+    # Any gate of the same enable and test enable can take the clone's
+    # registers: the gates split at the band boundary share theirs, and
+    # the nearest leaf of either tree is taken.
+    set gate_names {}
+    set leaves {}
     foreach name $gates_before {
         set candidate [$block findInst $name]
-        if {[[$candidate findITerm ENA] getNet] eq $enable
-            && [[$candidate findITerm SE] getNet] eq [[$clone findITerm SE] getNet]} {
-            set gate $candidate
+        if {[[$candidate findITerm ENA] getNet] eq $enable && [[$candidate findITerm SE] getNet] eq $test_enable} {
+            lappend gate_names $name
+            lappend leaves {*}[leaf_buffers_below [[$candidate findITerm GCLK] getNet]]
         }
     }
-    if {$gate eq ""} {
+    if {![llength $gate_names]} {
         puts "cts: ERROR clock gate [$clone getName] appeared in the tree and matches no gate of the netlist"
         exit 1
     }
-    set leaves [leaf_buffers_below [[$gate findITerm GCLK] getNet]]
     if {![llength $leaves]} {
-        puts "cts: ERROR clock gate [$gate getName] has no leaf buffer below it"
+        puts "cts: ERROR clock gates [join $gate_names {, }] have no leaf buffer below them"
         exit 1
     }
     set clone_net [[$clone findITerm GCLK] getNet]
@@ -154,7 +203,7 @@
         }
         incr cloned_sinks
     }
-    puts "cts: clone [$clone getName] of [$gate getName] removed"
+    puts "cts: clone [$clone getName] of [join $gate_names {, }] removed"
     foreach iterm [$clone getITerms] { $iterm disconnect }
     odb::dbInst_destroy $clone
     if {[llength [$clone_net getITerms]] == 0} { odb::dbNet_destroy $clone_net }
