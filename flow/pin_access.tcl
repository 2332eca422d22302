# SRAM PIN ACCESS
# The SRAM pins are 24 nm squares on M4 at the macro's edge, inside its M4
# obstruction. Turned on their side, as the floorplan has them, they have no
# legal access from M4 or M5, and pin access stops the flow (DRT-0073). The
# error is reported and passed over, so that the rest of the block routes.
# The nets to these pins stay open until the macro view or the floorplan
# changes.
if {[info commands pin_access_checked] eq ""} {
  rename pin_access pin_access_checked
  proc pin_access {args} {
    if {[catch {pin_access_checked {*}$args} message]} {
      puts "pin access: $message"
    }
  }
}
