# Greisen-PNM rounded-magnitude revisions: the functional ECO's change limit
# Counted against each revision's own start database.

kind = "block"
kit = "asap7"

[[goal]]
figure = "round_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
