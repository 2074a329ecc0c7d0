# Every input that meets logic gets a buffer of its own.
proc buffer_logic_inputs {buffer skip} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $skip} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(SDF|DFF|BUF)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {$logic} {
      $net setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell $buffer
      [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
      incr count
    }
  }
  puts "ports: $count inputs buffered"
}

# Puts a chain of delay stages behind an input port. They are held as
# placed, or the setup repair would take them out again.
proc delay_input {port buffer stages} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name ${port}_delay
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  }
}

# Every output that a block's pin or a logic gate drives gets a buffer of its
# own.
proc buffer_logic_outputs {buffer} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|BUF)} [$master getName]]} {
      $net setDoNotTouch 0
      insert_buffer -net [$net getName] -buffer_cell $buffer
      [[$net getFirstOutput] getInst] setDoNotTouch 1
      incr count
    }
  }
  puts "ports: $count outputs buffered"
}
