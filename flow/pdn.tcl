# ============================================================================
# pdn.tcl - power grid of a level
# ============================================================================

source flow/common.tcl

# Settings hold a strap as {width W spacing S ...}; the command wants -width W.
proc strap_options {strap} {
  set options {}
  foreach {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
source flow/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $core_straps {
  add_pdn_stripe -grid core -layer $layer {*}[strap_options $strap]
}

foreach {lower upper cut_pitch} $core_connects {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# A grid may keep the core's straps closer to its macro than the rows are.
# One that lists instances serves those alone, under a name of its own.
foreach {master grid} $macro_grids {
  set halo [expr {[dict exists $grid halo] ? [dict get $grid halo] : $macro_halo}]
  if {[dict exists $grid instances]} {
    define_pdn_grid -macro -instances [dict get $grid instances] -name $master -voltage_domains CORE \
      -halo [lrepeat 4 $halo]
  } else {
    define_pdn_grid -macro -cells $master -name $master -voltage_domains CORE \
      -halo [lrepeat 4 $halo]
  }
  foreach {layer strap} [dict get $grid straps] {
    add_pdn_stripe -grid $master -layer $layer {*}[strap_options $strap]
  }
  foreach {lower upper cut_pitch} [dict get $grid connects] {
    if {$cut_pitch eq "-"} {
      add_pdn_connect -grid $master -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $master -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

source flow/save.tcl
