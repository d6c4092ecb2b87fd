# SPEED GRADES
# Root period in ps of each grade. The layout is closed at LAYOUT_GRADE and signed off at every
# grade, and GRADE picks the one that the own checks and the hand-off take.
GRADES              := 1200 1125
ROOT_PERIOD_PS_1200 := 833.333
ROOT_PERIOD_PS_1125 := 888.889
LAYOUT_GRADE        := 1200
GRADE_SOURCES       := constraints/grade.tcl constraints/grades.mk
