# Gate held open by its test enable
s/^    \.test_enable (scan_mode),/    .test_enable (1'b1),/
