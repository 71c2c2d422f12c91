# Spare cells of release 1.5, added on its final layout as release 1.4's are on release 1.3's (read over
# flow/settings.tcl, flow/g900_settings.tcl and flow/g900_fix_settings.tcl). The run record of release 1.4
# derives each figure but the number of clusters, which the plan of release 1.5's layout gives.

# names: cell spare_<cluster>_<kind>, the cluster's tie cell spare_<cluster>_tielo, its net spare_<cluster>_tie
set spare_prefix spare_
set spare_flavour L

# kind and master of each spare in a cluster
set spare_mix {inv_small INVx2 inv_large INVx4 buf_small BUFx2 buf_large BUFx4 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 xnor2 XNOR2x1 mux2 AOI22x1 tiehi TIEHIx1 flop SDFHx1}

# every spare input, the flop's clock included, is held low by this cell of its own cluster
set spare_tie {tielo TIELOx1}

# reach: every logic cell within this Manhattan distance (um, origin to origin) of a spare of every kind
set spare_reach 20.0

# cluster grid: offset rows over the logic band and the macro channels, and the planned number of clusters
set spare_row_pitch 18.0
set spare_column_pitch 36.0
set spare_grid_origin {18.0 13.5}
# a cluster's cells take fill sites within this distance (um) of its centre
set spare_window 6.0
set spare_clusters 87
