{
  "top": "ilf",
  "files": ["ilf.sv"],
  "inc": []
}
