# Clock tree preparation

# Take the bank clock pins off clk, so that the tree builder balances only the
# registers. The post-tree hook taps each street's branch for them.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist" } {
    continue
  }
  foreach pin_name { A_CLK B_CLK } {
    set iterm [$inst findITerm $pin_name]
    lappend ::bank_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts_pre: took [llength $::bank_clock_pins] bank clock pins off the clock net"
