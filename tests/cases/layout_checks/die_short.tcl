# Bad case: the die ends at the core's north edge, 3.78 um short of the frozen outline.
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [[$block getCoreArea] yMax]]
