# Bit 3 of the band setup count's increment inverted
s/setup_count <= setup_count + 4'd1;/setup_count <= setup_count + 4'd9;/
