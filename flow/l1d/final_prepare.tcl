# Top final report preparation

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
# Without it the flow's own drop analysis stops on the top's M8 and M9 straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
