# VIEWS

# laypnr names itself and its build on the first line of each file that it writes. The released
# views drop that line, so that they name their generator alone and stay equal across builds.
# This file is kept out of tools.mk, whose hash is an input of synthesis and the tree stage.
STAMP_STRIP = sed '1{/^[\#/* ]*generated-by: laypnr /d}'
