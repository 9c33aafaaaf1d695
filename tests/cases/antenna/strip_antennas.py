# Copy of a layout without the instances of one cell in its top cell.
import pya

layout = pya.Layout()
layout.read(input)
top = layout.cell(topcell)
target = layout.cell(cell)
if top is None or target is None:
    raise RuntimeError(f"cell {topcell if top is None else cell} is not in {input}")

doomed = [instance for instance in top.each_inst() if instance.cell_index == target.cell_index()]
if not doomed:
    raise RuntimeError(f"{topcell} places no {cell}")
removed = sum(instance.size() for instance in doomed)
for instance in doomed:
    instance.delete()

layout.write(output)
print(f"removed {removed} instances of {cell} from {topcell}, written to {output}")
