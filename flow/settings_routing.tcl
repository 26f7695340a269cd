# global route: capacity kept back per layer
set routing_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# fill, decaps first, named in their regular threshold voltage; the routing stage adds the other two
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# hand-off: the GDS merge reads the DEF where the synthesis run keeps its results, beside the layer map it generates
set gds_def $build_dir/orfs/results/asap7/uasp/base/6_final.def
set physical_cells {TAPCELL* FILLER* DECAP*}
