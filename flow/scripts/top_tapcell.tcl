# The floorplan hook has already cut the rows round every macro by its own keep-outs. Left to its
# default halo, cut_rows also takes the two rows under the partitions, which hold the PHY port
# buffers, so it gets none.
cut_rows -halo_width_x 0 -halo_width_y 0
