# Ports drive and load their own nets as {PORT NAME}, and an assign joins
# two nets as {ASSIGN NET}.

proc read_netlist {path} {
  global cell pins driver loads ports
  if {![file readable $path]} { error "netlist $path not found" }
  set channel [open $path]
  set text [read $channel]
  close $channel

  # port directions and widths
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\S+);} $text] {
    if {$range eq ""} {
      set bits [list $name]
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      set bits {}
      for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    }
    foreach bit $bits {
      set ports($bit) $direction
      if {$direction eq "input"} {
        set driver($bit) [list PORT $bit]
      } else {
        lappend loads($bit) [list PORT $bit]
      }
    }
  }

  set body [string range $text [string first ";" $text] end]
  set statements 0
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(wire|input|output|endmodule|module)\M} $statement]} continue

    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      set driver($target) [list ASSIGN $source]
      lappend loads($source) [list ASSIGN $target]
      incr statements
      continue
    }

    if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master instance connections]} {
      error "unparsed netlist statement: [string range $statement 0 120]"
    }
    set cell($instance) $master
    set pins($instance) [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
      if {$net eq ""} continue
      if {[string index $net 0] ne "\{"} {
        connect $master $instance $pin $net
        continue
      }

      # A concatenation lists the bits of a bus pin from the highest down.
      set bits [split [string trim $net "{} "] ","]
      set index [llength $bits]
      foreach bit $bits {
        incr index -1
        connect $master $instance "$pin\[$index\]" [string trim $bit]
      }
    }
    incr statements
  }
  return $statements
}

proc connect {master instance pin net} {
  global pins driver loads
  dict set pins($instance) $pin $net
  if {[output_pin $master $pin]} {
    set driver($net) [list $instance $pin]
  } else {
    lappend loads($net) [list $instance $pin]
  }
}

# outputs of the kit's cells and macros
proc output_pin {master pin} {
  if {[string match RM_IHPSG13_* $master]} { return [string match *_DOUT* $pin] }
  return [expr {$pin in {X Y Q Q_N GCLK L_HI L_LO COUT S}}]
}

# cells that pass a signal on from their single input
proc repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master
}
proc inverter {master} {
  string match sg13g2_inv_* $master
}
proc flop {master} {
  regexp {^sg13g2_s?df} $master
}
