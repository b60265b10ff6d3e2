# Top scan chains

# Bits 0 to 15 pass through the partitions, wired in the RTL. The top's own
# flops take bits 16 to 19, one clock a chain: three chains for the core's
# flops and one for the fabric's.
stitch_chains {
  {clk scan_in[16] scan_out[16]}
  {clk scan_in[17] scan_out[17]}
  {clk scan_in[18] scan_out[18]}
  {hclk scan_in[19] scan_out[19]}
}

# Group each chain by clock gate
# Gated branches differ in their arrival by more than a flop's clock to
# output, so a chain that alternates between them needs a hold buffer at
# nearly every step (624 of 627 buffered steps in the result buffer and
# the crossing). Each chain keeps its flops, and visits them gate by gate,
# the gates in the order of their first flop and each gate's flops in
# their order along the chain.
proc chain_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      error "scan: clock driver [$driver getName] has no input A"
    }
    set net [$input getNet]
  }
}

proc group_chains {ports} {
  set block [ord::get_db_block]
  foreach port $ports {
    lassign $port in out

    # Follow the chain from its input
    set net [[$block findBTerm $in] getNet]
    set in_buffer [port_buffer $net A]
    if {$in_buffer ne ""} {
      set net [[$in_buffer findITerm X] getNet]
    }
    set head $net
    set order {}
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} break
      lappend order $next
      set net [[$next findITerm Q] getNet]
    }

    # Sort the flops by gate
    set gates {}
    foreach inst $order {
      dict lappend gates [chain_gate $inst] $inst
    }
    set grouped [concat {*}[dict values $gates]]
    if {[llength $grouped] != [llength $order]} {
      error "scan: chain $in lost flops while grouping"
    }
    while {[llength $grouped] > 1 && [string match *stage1* [[lindex $grouped end] getName]]} {
      set grouped [linsert [lrange $grouped 0 end-1] 0 [lindex $grouped end]]
    }

    # Connect the flops in the new order
    # Where the output has no buffer, the port itself moves to the last Q.
    set out_term [$block findBTerm $out]
    set out_buffer [port_buffer [$out_term getNet] X]
    set tail [expr {$out_buffer ne "" ? [$out_buffer findITerm A] : $out_term}]
    $tail disconnect
    set net $head
    foreach inst $grouped {
      [$inst findITerm SCD] disconnect
      [$inst findITerm SCD] connect $net
      set net [[$inst findITerm Q] getNet]
    }
    $tail connect $net
    puts "chain $in: [llength $grouped] flops behind [dict size $gates] clock gates"
  }
}

group_chains {
  {scan_in[16] scan_out[16]}
  {scan_in[17] scan_out[17]}
  {scan_in[18] scan_out[18]}
  {scan_in[19] scan_out[19]}
}
