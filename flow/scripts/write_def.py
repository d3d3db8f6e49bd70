# DEF of a database, for the layout picture
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
odb.write_def(database.getChip().getBlock(), sys.argv[2])
