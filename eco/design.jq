def under: if . == null then . else $root + . end;

.files |= map(under)
| .inc |= map(under)
| .bench.files |= map(under)
| .bench.inc |= map(under)
| .bench.data |= map(under)
| .spec |= under
| .model |= under
| .flow.config |= under
| .flow.sdc |= map(under)
