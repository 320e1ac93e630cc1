89e330317f5eac5349fe6a9e8ee2f31f0553a4b67e8a17fce9c52dcbdcd5daaa  pma_tile
c342d56f53e44a1a297ff271a5cf9263b49241fb6f7d3713aa45455ab1031348  inula_pma
