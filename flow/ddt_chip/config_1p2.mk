include $(PROJECT_ROOT)/flow/ddt_chip/config.mk

# CLOCK TREE
# Release 1.2's partition joins the clock gates of each enable, and its
# registers are clocked about 0.7 ns later at the chip's pins than release
# 1.0's (4.51 to 4.75 ns at the slow corner against the top's 3.79 to
# 4.03 ns with 7 cells, a core-domain skew of 0.97 ns). Three more cells of
# about 0.12 ns put the top's registers back among the partitions'.
export CLOCK_TOP_DELAY_CELLS = 10
