# B0's own layout settings, of both designs

# Placement
# Input and output buffers more than PORT_BUFFER_LIMIT um from their pins move
# to them before repair (runs/ record 034 gives the trace that sets the limit)
export PRE_RESIZE_TCL = $(RCB_FLOW)/port_buffers.tcl
export PORT_BUFFER_DIRECTIONS = INPUT OUTPUT
export PORT_BUFFER_LIMIT = 15.0
