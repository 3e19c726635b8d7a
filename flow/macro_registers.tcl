# FIFO BIST READ REGISTERS
# Port A of each FIFO macro is read only by the BIST, and its read registers drive the BIST's
# read multiplexer near the north pins. Left to the placer they sat up to 1.2 ns of wire away
# from the macro, which made FIFO1's BIST read the worst path of the block. Each register goes
# just outside the halo in front of its own output pin; the legalizer takes it to free sites.
# The register that a macro output reaches, through the buffers and inverter pairs that
# timing-driven placement adds
proc read_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set output ""
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      switch -regexp -- [[$inst getMaster] getName] {
        {^sg13g2_buf_} { set output [$inst findITerm X] }
        {^sg13g2_inv_} { set output [$inst findITerm Y] }
      }
    }
    if {$output eq ""} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

proc place_read_registers {name port} {
  set block [ord::get_db_block]
  set macro [find_macro $name]
  set box [$macro getBBox]
  set placed 0
  foreach iterm [$macro getITerms] {
    if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [read_register [$iterm getNet]]
    if {$register eq ""} {
      set loads [lmap load [[$iterm getNet] getITerms] {
        list [[$load getInst] getName] [[[$load getInst] getMaster] getName] [[$load getMTerm] getName]
      }]
      error "$name [[$iterm getMTerm] getName]: no register on its net, whose pins are $loads"
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set y [expr {[$box yMin] - [um $::macro_halo] - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + [um $::macro_halo]}]
    }
    $register setLocation $x $y
    $register setPlacementStatus PLACED
    incr placed
  }
  if {$placed != 32} {
    error "$name port $port: $placed read registers found, 32 expected"
  }
  return $placed
}
