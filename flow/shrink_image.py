# Halve a layout picture and store it with a palette, so that it stays small (KLayout batch: -rd source, target)
import pya

image = pya.QImage(source)
small = image.scaled(image.width() // 2, image.height() // 2, pya.Qt.KeepAspectRatio, pya.Qt.SmoothTransformation)
small.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG")
