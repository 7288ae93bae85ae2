// Activity probe in every tile

bind qdec_tile qdec_activity_probe u_activity_probe (
  .clk(core_clk),
  .rst_n(core_reset_n),
  .tile_index(tile_index),
  .grow(grow),
  .command_value(command_value),
  .defect(defect),
  .grown(grown),
  .speed(speed),
  .node(node),
  .owner(owner),
  .pedge(pedge),
  .edge_limit(edge_limit),
  .edge_selected(edge_selected),
  .absorb_u(absorb_u),
  .absorb_v(absorb_v),
  .flip(flip)
);
