# New buffers of placement and scan stitching join the supplies
global_connect
