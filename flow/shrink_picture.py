import os

import pya

# a smooth scale to a few hundred kB, with the colours reduced to a palette
image = pya.QImage(os.environ["IMAGE_FILE"])
small = image.scaledToWidth(900, pya.Qt.SmoothTransformation)
indexed = small.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not indexed.save(os.environ["PICTURE_FILE"], "PNG", 9):
    raise SystemExit("picture could not be written")
