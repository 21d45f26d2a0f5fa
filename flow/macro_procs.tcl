# Macro placement helpers, shared by both levels

proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value step origin} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc put_macro {name x y orient} {
  set x [snap $x $::site_width $::core_lx]
  set y [snap $y $::row_height $::core_ly]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
