# Breaks a copy of the slice's power grid database in three ways; each flow check must stop.
source flow/common/flow_checks.tcl
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# MACRO OUTSIDE THE CORE
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - 100000}] $y
$macro setPlacementStatus FIRM
if {![catch check_macros]} { error "check_macros passed a macro outside the core" }
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# SUPPLY PIN WITHOUT A NET
set cell [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}] 0]
set pin [lindex [lmap iterm [$cell getITerms] {expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $iterm : [continue]}}] 0]
$pin disconnect
if {![catch check_supply_pins]} { error "check_supply_pins passed an unconnected supply pin" }

# SUPPLY NET IN TWO PIECES
foreach swire [[$block findNet VDD] getSWires] { odb::dbSWire_destroy $swire }
if {![catch {check_grid VDD}]} { error "check_grid passed a supply net without wires" }
puts "flow faults: every database check stopped on its fault"
