# repair buffers join the supply nets
global_connect
