# ==============================================================================
# bump_lattice_refusal.tcl : the grid stage's bump check on bad bump lists
# ==============================================================================
# Runs in tclsh from the project's root. A good list must pass, and each bad
# list must stop the check with its own message.

proc stage_error {message} {
  error $message
}

source flow/top/settings.tcl
source flow/top/bumps.tcl

# Outline of the 1.0 GHz block: die and spine in um
set geometry [dict create die {0 0 684.72 422.01} spine {5.184 169.344 679.536 252.666}]
lassign [bump_lattice $geometry] lattice_x lattice_y

set good [list \
  [list VSS [expr {$lattice_x}] [expr {$lattice_y}]] \
  [list VDD [expr {$lattice_x + $bump_pitch}] [expr {$lattice_y}]] \
  [list VDD_TRK [expr {$lattice_x}] [expr {$lattice_y + $bump_pitch}]]]

set bad [dict create \
  "off the lattice" [lreplace $good 1 1 [list VDD [expr {$lattice_x + $bump_pitch + 1.0}] $lattice_y]] \
  "two bumps on lattice site" [lreplace $good 2 2 [list VSS $lattice_x $lattice_y]] \
  "is not over the spine" [lreplace $good 2 2 [list VDD $lattice_x [expr {$lattice_y + $bump_pitch}]]] \
  "has its pad outside the die" [lreplace $good 2 2 [list VSS $lattice_x [expr {$lattice_y + 4 * $bump_pitch}]]]]

if {[catch {check_bump_lattice $good $geometry} message]} {
  puts "BUMP LATTICE REFUSAL FAIL: the good list was refused: $message"
  exit 1
}
dict for {expected places} $bad {
  if {![catch {check_bump_lattice $places $geometry} message]} {
    puts "BUMP LATTICE REFUSAL FAIL: a list with a bump that $expected passed"
    exit 1
  }
  if {[string first $expected $message] < 0} {
    puts "BUMP LATTICE REFUSAL FAIL: expected \"$expected\", got \"$message\""
    exit 1
  }
  puts "refused: $message"
}
puts "BUMP LATTICE REFUSAL PASS: the check stops on each of [dict size $bad] bad lists and passes the good one"
