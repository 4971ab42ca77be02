# Layout boxes for the picture
import re
import sys

import odb

source_path, target_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def microns(box):
    return " ".join(f"{value / scale:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Group cells by the unit that holds them, and list macros and pins apart
with open(target_path, "w") as boxes:
    boxes.write(f"die {microns(block.getDieArea())}\n")
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            group = "macro"
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            group = "tap"
        else:
            name = instance.getName().lstrip("\\")
            unit = name.split("/")[0] if "/" in name else name.split(".")[0] if "." in name else ""
            group = re.sub(r"[^A-Za-z0-9_]", "", unit.replace("].", "_")) or "glue"
        boxes.write(f"{group} {microns(instance.getBBox())}\n")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            boxes.write(f"pin {microns(pin.getBBox())}\n")
print(f"image_boxes: {target_path}")
