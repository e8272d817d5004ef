# Walker scan chains: chains 0 to 14 on the core clock, chain 15 on the ring clock

set chain_report [open $results/scan_chains.txt w]
set stitched [scan_stitch core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} $scan_limit $chain_report]
incr stitched [scan_stitch ring_clk {15} $scan_limit $chain_report]
close $chain_report
puts "scan stitch: $stitched flops on 16 chains"

# each chain traced back from its ports
set chain_report [open $results/scan_chains.txt]
foreach line [split [string trim [read $chain_report]] "\n"] {
  lassign $line - chain clock length
  scan_trace $chain $clock $length
}
close $chain_report
puts "scan chains traced: 16"
