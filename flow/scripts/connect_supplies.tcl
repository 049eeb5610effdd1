# buffers from timing-driven placement and repair join no supply until connected
global_connect
