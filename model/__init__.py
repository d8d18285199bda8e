# Tile binner reference model
