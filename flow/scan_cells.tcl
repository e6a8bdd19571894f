# Scan twins of the kit's flops

# SDFH has only QN. A flop with Q gets the twin of its size and an inverter behind it.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

# Instances of the switched way group, whatever separator synthesis left behind it
proc in_switched_group {name} {
  return [regexp {^u_wg_hi[./]} $name]
}
