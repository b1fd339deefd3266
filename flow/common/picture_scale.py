# Scale a layout picture for the documents, run as
# klayout -zz -rd src=IN.png -rd dst=OUT.png -rd width=PIXELS -r picture_scale.py
import pya

image = pya.QImage(src)
if image.isNull():
    raise SystemExit(f"picture: cannot read {src}")
scaled = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not scaled.save(dst, "PNG"):
    raise SystemExit(f"picture: cannot write {dst}")
print(f"picture: {dst}, {scaled.width()} x {scaled.height()}")
