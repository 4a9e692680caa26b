# After placement repair

# join the supply pins of the buffers that repair added
global_connect
