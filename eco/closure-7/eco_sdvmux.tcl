# CLOCK TREE
# On closure-6 the registers below clkbuf_7_2_0__001311_ in group 1 (lane 1's ingress port
# registers and PMT rewrite among them) were clocked 2.40 to 2.45 ns, against a median of 2.24 ns,
# because their branch has one level more than the rest: clkbuf_6_3_0__001311_, a buffer of one
# load. It goes, so that the branch starts from clknet_5_3__f__001311_.
set clock_bypasses {clkbuf_6_3_0__001311_}

# The seven clock gates on clknet_leaf_2__001311_ (the lookup's counter queue, lane 1's section
# contexts and ingress FIFO entry 2) took the clock at 1.87 ns, and the gated registers came 0.6 ns
# later, at 2.44 to 2.49 ns, the latest of the layout. A buffer at their centre, fed from
# clknet_4_1_0__001311_, clocks them about 0.25 ns earlier.
set clock_feeds {clknet_leaf_2__001311_ clknet_4_1_0__001311_}
