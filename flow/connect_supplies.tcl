# Buffers from placement repair join the supplies here, so the placed
# database has no open supply pin.
global_connect
