// First candidate of a circular queue, oldest from the head or newest back from the tail
module iocu_order_pick #(
  parameter int DEPTH = 32,
  parameter bit NEWEST = 1'b0
) (
  input  logic [DEPTH-1:0] candidates,
  // newest: the slots below the tail; oldest: the slots at and above the head
  input  logic [DEPTH-1:0] region,
  output logic [DEPTH-1:0] first,
  output logic             found
);

  logic [DEPTH-1:0] in_region;
  logic [DEPTH-1:0] region_first;
  logic [DEPTH-1:0] any_first;
  logic             region_found;

  assign in_region = candidates & region;

  // The newest candidate is the highest slot below the tail, or failing that the highest slot
  // at all, because the slots at and above the tail hold the older, wrapped part of the queue.
  // The oldest is the mirror image from the head. Both scans are log-depth prefix networks.
  iocu_order_first #(
    .DEPTH   (DEPTH),
    .HIGHEST (NEWEST)
  ) u_region (
    .candidates (in_region),
    .first      (region_first)
  );

  iocu_order_first #(
    .DEPTH   (DEPTH),
    .HIGHEST (NEWEST)
  ) u_any (
    .candidates (candidates),
    .first      (any_first)
  );

  assign region_found = |in_region;
  assign found = |candidates;
  assign first = region_found ? region_first : any_first;

endmodule
