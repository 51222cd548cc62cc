# Cells added by repair and port buffering get their supply pins.
global_connect
