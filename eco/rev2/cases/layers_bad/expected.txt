base layer differs: Activ.drawing
