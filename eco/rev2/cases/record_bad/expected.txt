cells other than the used spares changed
