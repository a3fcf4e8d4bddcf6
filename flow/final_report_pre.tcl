# Final report preparation

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on them (PSM-0021). The straps on M9 get the resistance
# per square of the kit's extraction rules; M8 is set as well, since
# via stacks cross it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final report: M8 and M9 resistance set for the drop analysis"
