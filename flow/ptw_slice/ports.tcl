# Slice port buffers

# Buffer every port at its pin
buffer_ports
