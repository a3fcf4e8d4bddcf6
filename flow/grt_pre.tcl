# Global routing preparation

# Upright macros block M1 to M4 over their 84 um height, so horizontal
# wires cross them on M6 alone (run 008: all overflow was horizontal, over
# and beside the bank 0 pair). The platform derates every layer by 25% for
# pin access; over the macros M6 has no pins, so M6 is derated by 15% only.
set_global_routing_layer_adjustment M6 0.15
puts "global route: M6 derated by 15%, other layers as the platform sets them"
