# Setup repair after placement sizing, with the input port buffers kept

# Sign-off wants a buffer between every input port and its logic. Setup repair may remove an
# input's buffer as a move on a path that is short after placement (the three ring_tx_credit_ctx
# inputs lost theirs), so we note the inputs that have one and buffer again each input that lost
# it. The new buffer is dont_touch, so that the later repairs keep it.
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set buffered_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [port_buffered $bterm]} {
    lappend buffered_inputs $bterm
  }
}

source $::env(FLOW_SCRIPTS)/place_repair.tcl

foreach bterm $buffered_inputs {
  if {![port_buffered $bterm]} {
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    puts "input [$bterm getName] lost its buffer in setup repair and is buffered again by [get_full_name $buffer]"
  }
}
