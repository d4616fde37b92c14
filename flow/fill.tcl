# Fill goes in ahead of detailed routing, where it routes clean. The kit's
# decap cells can break M1.b, so only plain fill is used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
