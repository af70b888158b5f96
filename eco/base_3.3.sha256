3fdea40a20ea7db8263f968fc1c1c38cf3c96c0e6a415e9279057ed472d15cb8  5_final.def
