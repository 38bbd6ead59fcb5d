# Bit 1 of the band setup count's increment inverted, so setup ends at cycle 4
s/setup_count <= setup_count + 4'd1;/setup_count <= setup_count + 4'd3;/
