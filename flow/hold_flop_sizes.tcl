# Resizing a flop moves its clock pin, and the resizer then re-estimates the whole clock net, up to 1,700 pins,
# once for every flop. That took repair_design from under a minute to over half an hour, so flops keep their
# size until the clock tree is built.
set_dont_use {sky130_fd_sc_hd__sdfxtp_2 sky130_fd_sc_hd__sdfxtp_4 sky130_fd_sc_hd__sdfrtp_2 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__sdfstp_2 sky130_fd_sc_hd__sdfstp_4}
