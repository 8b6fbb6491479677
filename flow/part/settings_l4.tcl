# Partition layout settings of the four-lane derivative, over the common ones

# The outline is frozen with the four-lane netlist: 53% of the area that the
# macros leave gives 75 width steps.
set part_frozen_width 129.600

# Cell area of the floorplan of the frozen four-lane netlist, by which the
# checks judge the frozen outline.
set part_frozen_cell_area 4771.538
