# Before the final report

# The notched outline leaves obstructions that the database creates itself
# over the notch, and the flow's final report stops (ODB-1111) when it
# deletes every obstruction before writing the DEF. Deleting is kept for the
# others: those of the notch stay, and the DEF keeps them.
if {[info commands ::odb::dbObstruction_destroy_any] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_any $obstruction
    }
  }
}
