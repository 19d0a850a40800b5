# CLK_PIX PERIOD
# The 1,200 MHz grade. Every bound below that follows the period is derived
# here and nowhere else.
set pix_period 833.333

# REQUEST FIELDS
# Loaded two clk_pix edges after the request's first synchronizer stage
set pix_request_fields [expr {2 * $pix_period}]

# TEST PROTOCOL
# test_se falls at most 4.0 ns after a scan_clk rising edge, and the first
# clk_pix capture pulse can come 5.0 ns and three clk_pix periods after that
# edge (interface, Test protocol).
set test_change 4000.0
set first_pix_capture [expr {5000.0 + 3 * $pix_period}]
set pix_test_reset [expr {$first_pix_capture - $test_change}]
