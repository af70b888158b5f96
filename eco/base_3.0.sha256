442e01fe3c15149f637312e0823802f053cd0f886f3d6aaf8a95ea96cd028d35  5_final.def
