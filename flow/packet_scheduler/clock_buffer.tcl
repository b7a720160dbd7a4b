# One buffer on the top's clock, named for what it does: the instance takes the name given and
# its output net that name with _output, both kept through the flow as netlist objects, and the
# net marked as a clock. The remaining arguments choose the net and loads as for insert_buffer.
# Used by the tree stage (delay chains of the sixth branch, buffers for far flops) and by the
# ECO's clock trim.
proc clock_buffer {cell name location args} {
  set buffer [insert_buffer -buffer_cell $cell {*}$args -location $location -buffer_name $name \
    -net_name ${name}_output]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  $inst rename $name
  $inst setSourceType NETLIST
  set output [[$inst findITerm Y] getNet]
  $output rename ${name}_output
  $output setSigType CLOCK
  return $inst
}
